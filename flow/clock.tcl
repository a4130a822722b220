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

check_constraints $::env(FLOW_SDC)

set block [ord::get_db_block]

source flow/scan_enable_tree.tcl
source flow/clock_tree.tcl

# Port budgets against the built tree
# The SDC counts port delays from the mean register arrival, which exists only
# now, so it is read again.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

utl::report "before repair:"
report_worst_slack -max
report_worst_slack -min

# Timing repair
# The fakeram inputs need 50 ps of hold at both corners. The hold margin covers
# only part of the step from placement to extracted parasitics, because every
# macro input pays for it in buffers. Routing and the ECO repair again.
# Clock buffers kept from repair
# Timing repair otherwise swaps tree buffers to SLVT on critical paths, which
# changes their delay differently at SS and FF and reorders the branches. The
# flag stays in the database for the later stages, and global_connect skips
# a don't-touch cell, so the new tree cells get their supplies first.
global_connect
set pending {}
foreach port {core_clk ring_clk test_clk} {
  lappend pending [[$block findBTerm $port] getNet]
}
set seen {}
set kept 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    # a clock gate is sequential, and passes the clock on from CLK only
    set gate [string match ICG* [$master getName]]
    if {![$iterm isInputSignal] || [$master isBlock] || ($gate && [[$iterm getMTerm] getName] ne "CLK")
        || (!$gate && [$master isSequential])} {
      continue
    }
    # Gates stay free, since a don't-touch load stops repair_design from
    # buffering its enable net (RSZ-3006).
    if {!$gate && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr kept
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
utl::report "$kept clock tree cells kept from repair"
estimate_parasitics -placement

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
write_stage 4_1_cts
