# Clock tree, macro clocks, timing repair at both corners
define_corners slow fast
source flow/setup.tcl
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_CORNER_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_stage $::env(CTS_INPUT)
kit_setup

# Hold buffers
# The platform bars every *xp* cell, the kit's delay cells among them. Freed,
# they mend the same hold time with about half as many cells.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

read_constraints $::env(FLOW_SDC)

# Scan enable left free
# With the case on scan_enable the shift paths have no hold check, and the
# group gates would pass no clock. Left free, the flow repairs hold on the
# chains too. Its own fan-out is held constant in every signed-off mode, so
# its setup is not worth repairing.
unset_case_analysis [get_ports scan_enable]
set_false_path -setup -from [get_ports scan_enable]
check_constraints $::env(FLOW_SDC)

set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own, which arrives well
# before the flops'. The pins go back onto the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend macro_clocks $iterm $net
      $iterm disconnect
    }
  }
}
utl::report "[expr {[llength $macro_clocks] / 2}] macro clock pins taken off the tree"

# Tree
# Clock wires are estimated on M5, where they are routed, rather than at the
# platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]

# Macro clock pins onto the register tree
# Each macro clock pin gets a buffer of its own beside it, driven from two
# levels above the leaf nearest to it. A macro clock pin (25 fF) loads a
# buffer about as much as 50 flops do, so on a leaf it was clocked some 40 ps
# after the flops that feed it, and every macro input then needed hold buffers.
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set below {}
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match clkbuf* [$inst getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend below [$output getNet]
        }
      }
    }
    if {[llength $below]} {
      lappend pending {*}$below
    } else {
      lappend leaves $current
    }
  }
  return $leaves
}

# The net that feeds this one's buffer, while that is a tree buffer too. The
# net straight out of a clock gate is left alone, because extra load there
# slows every register under the gate.
proc net_above {net} {
  set driver [[$net getFirstOutput] getInst]
  set above [[$driver findITerm A] getNet]
  set next [$above getFirstOutput]
  if {$next eq "NULL" || ![string match clkbuf* [[$next getInst] getName]]} {
    return $net
  }
  return $above
}

set buffer_master [[ord::get_db] findMaster $clock_buffer]
set units [$block getDbUnitsPerMicron]
foreach {iterm net} $macro_clocks {
  lassign [$iterm getAvgXY] found x y
  set source $net
  set best ""
  foreach leaf [leaf_nets $net] {
    set driver [$leaf getFirstOutput]
    if {$leaf eq $net || $driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set source [net_above [net_above $leaf]]
    }
  }

  set inst [$iterm getInst]
  set name [string map {. _ [ _ ] _} "[$inst getName]_[[$iterm getMTerm] getName]"]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$name]
  set leaf [odb::dbNet_create $block clknet_macro_$name]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf

  # Pins face west in R0 and east in MY.
  set macro_box [$inst getBBox]
  if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - [$buffer_master getWidth] - 3 * $units}]
  } else {
    set x [expr {[$macro_box xMax] + 3 * $units}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Legalization of the tree
estimate_parasitics -placement
detailed_placement

# Port budgets against the built tree
# The SDC counts port delays from the mean register arrival, which exists only
# now, so it is read again.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_enable]
set_false_path -setup -from [get_ports scan_enable]
estimate_parasitics -placement

utl::report "before repair:"
report_worst_slack -max
report_worst_slack -min

# Timing repair
# The fakeram inputs need 50 ps of hold at both corners. The hold margin covers
# only part of the step from placement to extracted parasitics, because every
# macro input pays for it in buffers. Routing and the ECO repair again.
repair_timing -setup -hold -setup_margin 10 -hold_margin 10 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
check_supplies

# Figures
# Arrivals are the mean of early and late at each register clock pin, as the
# port budgets count them.
estimate_parasitics -placement
set report [open $flow_dir/reports/4_cts.txt w]
foreach corner {slow fast} {
  puts $report [format "%s setup_wns %.1f tns %.1f hold_wns %.1f tns %.1f" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {clock pins} $latencies {
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        lappend times [sta::time_sta_ui [dict get $corners $corner]]
      }
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%s %s registers %d latency min %.1f mean %.1f max %.1f" $clock $corner \
      [llength $times] [lindex $times 0] $mean [lindex $times end]]
  }
}
close $report
report_clock_skew -setup
report_clock_latency
write_stage 4_cts
