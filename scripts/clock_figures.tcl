# Utilization, and clock insertion delay and skew at the registers of one mode
set check_name "CLOCK FIGURES"
set check_mode $::env(CHECK_MODE)
source scripts/timing_setup.tcl

# Utilization as the specification defines it: the design's standard cells
# and macros over the core, without taps, fill and decap.
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
puts [format "UTILIZATION %.2f" [expr {100 * $used / ([$core dx] * double([$core dy]))}]]

# Clock arrival at every flip-flop, midway between early and late, of its
# active edge only. A pin's own arrival_max_rise also holds the rise that a
# gate passes on after a falling test_clk edge once its enable is free,
# which read 1,793 ps against 579 ps at one sort-engine flop in shift. Clock
# gates and lockup latches are no sinks of the tree.
if {!$clock_tree_built} {
  puts "NO TREE"
  exit 0
}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set times {}
  if {[dict exists $latencies $name]} {
    dict for {pin corners} [dict get $latencies $name] {
      if {![regexp {^(SDF|DFF)} [get_property [$pin instance] ref_name]]} {
        continue
      }
      lappend times [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
  }
  if {![llength $times]} {
    puts "CLOCK $name registers=0"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set off [expr {max($high - $mean, $mean - $low)}]
  puts [format "CLOCK %s registers=%d period=%.1f insertion_min=%.1f insertion_mean=%.1f insertion_max=%.1f skew=%.1f off_mean=%.1f" \
    $name [llength $times] [get_property $clock period] $low $mean $high [expr {$high - $low}] $off]
}
