# One mode's timing repair on a stage's database
# The stage itself repairs against func. Each test mode then gets a pass of
# its own, since OpenSTA holds one mode a session, and func is read again last
# for what the test-mode repairs did to it. With READ_ONLY set, a pass only
# reads the mode.
# The test modes' ring clock is generated on the ring mux, and with two
# corners in one session its latency mixes them (a fast launch against a slow
# capture read -267 ps of hold that neither corner has). Test modes are
# therefore repaired one corner a session, and func at both.
set corners $::env(CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
source flow/setup.tcl
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_CORNER_LIBS) {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}
read_stage $::env(STAGE)
kit_setup

# Clock wires on M5, as the tree was built and balanced. At the platform's
# 51 ohm/um a leaf read 69.8 ps at FF in place of about 25, and a shift pass
# put 2,379 hold buffers on skew that the tree does not have.
set_wire_rc -clock -layer M5

# With one corner loaded, hold is mended with buffers only. The kit's delay
# cells take three to four times as long at SS as at FF, and a session that
# sees only FF put up to three RVT HB4 cells on a north input, 520 ps at SS.
if {[llength $corners] > 1} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}

set mode $::env(MODE)
set sdc flow/constraints/$mode.sdc
set ::clock_tree_built 1
read_constraints $sdc
check_constraints $sdc

# After global route the pass reads the route's parasitics. Read on
# placement estimates there, shift lost 41.7 ps of hold at SS where the
# route's own read 6.3 ps. A repair would need the route again, and
# global_route -end_incremental in a session of its own stopped on
# congestion (GRT-0116) that the stage's route did not have, so after the
# route the passes only read (READ_ONLY) and the ECO repairs.
set routed [string match 5_* $::env(STAGE)]
if {$routed} {
  routing_layers
  global_route -start_incremental
}

proc figures {label} {
  estimate_parasitics [expr {$::routed ? "-global_routing" : "-placement"}]
  set line "$::env(STAGE) $::mode $label"
  foreach corner $::corners {
    set scene [expr {[llength $::corners] > 1 ? [list -scene $corner] : {}}]
    append line [format " %s setup %.1f tns %.1f hold %.1f tns %.1f" $corner \
      [sta::worst_slack {*}$scene -max] [sta::total_negative_slack {*}$scene -max] \
      [sta::worst_slack {*}$scene -min] [sta::total_negative_slack {*}$scene -min]]
  }
  utl::report $line
  set report [open $::env(FLOW_DIR)/reports/$::env(STAGE)_modes.txt a]
  puts $report $line
  close $report
}
figures before
if {[info exists ::env(READ_ONLY)]} {
  exit
}
set cells [llength [[ord::get_db_block] getInsts]]
repair_timing -setup -hold -setup_margin 10 -hold_margin 10 -repair_tns 100
set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells}]
source flow/clock_padding.tcl
pad_split_clock_cells
detailed_placement
check_placement -verbose
if {$routed} {
  global_route -end_incremental
  write_guides $::env(FLOW_DIR)/5_1_route.guide
}
check_supplies
figures "after, $added cells added"
write_stage $::env(STAGE)
