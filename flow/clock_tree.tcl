# Clock tree of both domains, sourced by flow/clock.tcl

# Clock gates
# The RTL instantiates RVT x1 gates. At SS an x1 shift-group gate took 103 ps
# at a 150 ps slew into its tree root, while the LVT tree buffers moved far
# less between corners, so branches that were late at SS were early at FF.
# Hold repair at FF then put delay cells on paths that SS needed for setup.
# Every gate is made LVT, x2, and the shift-group and ring gates x4.
set resized 0
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} {
    continue
  }
  set drive [expr {[string match u_shift_phase.* [$inst getName]] ? 4 : 2}]
  $inst swapMaster [[ord::get_db] findMaster ICGx${drive}_ASAP7_75t_L]
  incr resized
}
utl::report "$resized clock gates made LVT"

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
# Clock wires are estimated on M5, in the middle of the M4 to M7 range that
# routing gives them, rather than at the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# Macro clock pins onto the register tree
# Each macro clock pin gets a buffer of its own beside it, driven from two
# levels above the leaf nearest to it. A macro clock pin (25 fF) loads a
# buffer about as much as 50 flops do, so on a leaf it was clocked some 40 ps
# after the flops that feed it, and every macro input then needed hold buffers.
# From two levels up the pin is early, up to 140 ps at SS for the staging
# macros, and the balance below delays it like a leaf. From one level up the
# sort-buffer macros were 55 ps late, which nothing could take back.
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
  # Plain names only: a backslash left from an escaped bus index in the
  # instance name ends up inside a SPEF name-map entry, where read_spef
  # stops with STA-1670 (runs/detailed_route_2fef320.rst).
  set name [string map [list "\\" "" . _ / _ "\[" _ "\]" _] "[$inst getName]_[[$iterm getMTerm] getName]"]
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

# Registers on port paths
# Port budgets count from the mean arrival of all core_clk registers, and a
# register on a port path must be clocked within 50 ps of it at every
# corner. The balance below holds these registers closer than the rest.
set on_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getName] in {scan_enable test_mode core_rst_n ring_rst_n core_clk ring_clk test_clk}} {
    continue
  }
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {$forward != [$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        dict set on_ports [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
          lappend pending [$other getNet]
        }
      }
    }
  }
}

source flow/clock_balance.tcl

# Ring tree in test modes
# In shift and capture both roots carry test_clk, so the crossings between
# the ring and the core are paths of one clock, and the ring tree is far
# shorter than the core's. Delay goes on the ring mux's test input only,
# until the ring registers arrive with the core registers that they exchange
# data with, so ring_clk keeps its short tree in func and bist.
# test_clk is no clock here, so a clock on its port measures the way into
# both muxes while the functional trees stand in for the rest.
proc mux_arrival {mux pin clock} {
  set vertex [lindex [[get_pins -of_objects [get_cells $mux] -filter "lib_pin_name == $pin"] vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise] $clock]
}

# {corner ps} by which the ring registers arrive before the crossing core
# registers in test modes
proc ring_shortfall {crossing} {
  create_clock -name ring_probe -period 2500 [get_ports test_clk]
  set_propagated_clock [get_clocks ring_probe]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set ring_test [mux_arrival u_ring_clock_mux*u_cell B1 ring_probe]
  set core_test [mux_arrival u_core_clock_mux*u_cell B1 ring_probe]
  set ring_root [mux_arrival u_ring_clock_mux*u_cell A1 ring_clk]
  set core_root [mux_arrival u_core_clock_mux*u_cell A1 core_clk]
  set shortfall {}
  foreach corner {slow fast} {
    set sums {core 0.0 ring 0.0}
    set counts {core 0 ring 0}
    foreach {clock side} {core_clk core ring_clk ring} {
      dict for {pin corners} [dict get $latencies $clock] {
        if {$side eq "ring" || [dict exists $crossing [get_full_name [$pin instance]]]} {
          dict set sums $side [expr {[dict get $sums $side] + [dict get $corners $corner]}]
          dict incr counts $side
        }
      }
    }
    set core [expr {[dict get $sums core] / [dict get $counts core] - [dict get $core_root $corner] + [dict get $core_test $corner]}]
    set ring [expr {[dict get $sums ring] / [dict get $counts ring] - [dict get $ring_root $corner] + [dict get $ring_test $corner]}]
    dict set shortfall $corner [expr {1e12 * ($core - $ring)}]
  }
  delete_clock [get_clocks ring_probe]
  return $shortfall
}

# Delay cells in rounds, each sized from the delay that the last round gave,
# then buffers for what is left. The tree's own buffers slow down less at SS
# than the delay cells, so the ring stays about 30 ps early at FF. Fourteen
# BUFx4 in place of six delay cells left the same gap.
estimate_parasitics -placement
set crossing {}
foreach {from to} {ring_clk core_clk core_clk ring_clk} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                  -path_delay max -group_path_count 2000 -endpoint_path_count 1] {
    set pin [get_property $path [expr {$to eq "core_clk" ? "endpoint" : "startpoint"}]]
    dict set crossing [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set mux [$block findInst [get_full_name [get_cells u_ring_clock_mux*u_cell]]]
set mux_input [get_pins -of_objects [get_cells u_ring_clock_mux*u_cell] -filter "lib_pin_name == B1"]
lassign [$mux getLocation] mux_x mux_y
set location [list [expr {double($mux_x) / $units}] [expr {double($mux_y) / $units}]]
set shortfall [ring_shortfall $crossing]
utl::report [format "ring tree %.1f ps early at slow and %.1f ps at fast against %d crossing registers" \
  [dict get $shortfall slow] [dict get $shortfall fast] [dict size $crossing]]
foreach {cell delay} {HB4xp67_ASAP7_75t_L 60.0 BUFx4_ASAP7_75t_L 15.0} {
  for {set round 0} {$round < 3} {incr round} {
    set slow [dict get $shortfall slow]
    set count [expr {int($slow / $delay + ($cell eq "BUFx4_ASAP7_75t_L" ? 0.5 : 0.0))}]
    if {$count < 1} {
      break
    }
    for {set index 0} {$index < $count} {incr index} {
      # insert_buffer appends a number to both names, so the net is found at the pin.
      insert_buffer -buffer_cell $cell -load_pins $mux_input -location $location \
        -buffer_name ring_test_delay -net_name ring_test_delay
      [[sta::sta_to_db_pin $mux_input] getNet] setSigType CLOCK
    }
    estimate_parasitics -placement
    set shortfall [ring_shortfall $crossing]
    set delay [expr {max(5.0, ($slow - [dict get $shortfall slow]) / $count)}]
  }
}
utl::report [format "ring tree %+.1f ps off at slow and %+.1f ps at fast after the delay" \
  [expr {-[dict get $shortfall slow]}] [expr {-[dict get $shortfall fast]}]]

# Legalization of the tree
source flow/clock_padding.tcl
pad_split_clock_cells
estimate_parasitics -placement
detailed_placement
