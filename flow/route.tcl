# Routing: global route and repair, or detailed route, by ROUTE_STEP
define_corners slow fast
source flow/setup.tcl
source flow/slew_sizing.tcl
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_CORNER_LIBS) {
    read_liberty -corner $corner $lib
  }
}

# Layers and constraints
proc routing_setup {} {
  kit_setup
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  routing_layers

  set ::clock_tree_built 1
  read_constraints $::env(FLOW_SDC)
  check_constraints $::env(FLOW_SDC)
}

proc write_figures {path} {
  set report [open $path w]
  foreach corner {slow fast} {
    puts $report [format "%s setup_wns %.1f tns %.1f hold_wns %.1f tns %.1f" $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  close $report
}

if {$::env(ROUTE_STEP) eq "global"} {
  read_stage 4_cts
  routing_setup
  source flow/clock_padding.tcl
  pad_split_clock_cells

  # Split-point clock nets without the tree's non-default rule
  # The tree gives each tree's root nets double spacing: here the gate's
  # output and its root buffer's output, a few microns each, for each of the
  # bucket map's 139 split-point gates. With the padding of
  # flow/clock_padding.tcl the detailed route still left 89 markers after its
  # fifth pass, 66 of them on these nets, mostly metal spacing on M2 and M3
  # where they leave their pins among the gates (runs, reset and BIST mend).
  # On nets this short the wider spacing guards against little coupling.
  set freed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[string match *u_bucket_map.g_split*split_clock* [$net getName]]
        && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr freed
    }
  }
  if {$freed == 0} {
    error "no split-point clock net carries a non-default rule"
  }
  utl::report "$freed split-point clock nets routed without the tree's non-default rule"

  # Far clock leaves stay as the tree built them. Moved to their registers
  # (39cc281) they spread core_clk to 86.7 ps on the placement estimate;
  # with a double-width wire on M4 to M7 (a4851c4) the router left 525
  # rect-only markers on those nets after five passes (runs, sixth pass).

  # Global route
  pin_access
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $flow_dir/reports/5_1_congestion.rpt
  estimate_parasitics -global_routing

  # at_mean_arrival picks the port budgets' reference register from the
  # arrivals known when the SDC is read, so the SDC is read again on these
  # parasitics. Read before them, the reference sat about 35 ps off
  # sign-off's in the fifth pass, which hid -29 ps input paths.
  read_constraints $::env(FLOW_SDC)
  utl::report "before repair:"
  report_worst_slack -max
  report_worst_slack -min

  # Repair on global-route parasitics
  # Moved and new cells are rerouted incrementally after each repair.
  # The third pass passed every slew here and read 62 pins over 0.32 ns at SS
  # once extracted: the worst, 509 ps, ends a synthesis BUFx2 net of 10 loads
  # spread over 164 x 54 um with 50 fF of wire. Slew and capacitance are
  # therefore repaired to 70% and 80% of their limits on this estimate.
  repair_design -slew_margin 30 -cap_margin 20 -verbose

  # Nets that repair_design left over the limit
  # In the fifth pass repair_design left ten-load synthesis BUFx2 nets over
  # 150 to 230 um as they were, though this estimate read them at 313 to
  # 437 ps against 320 (with -max_wire_length too, on a test of the fifth
  # pass's tree stage), and they read 321 to 394 ps at SS once extracted;
  # the scan-enable leaf scan_enable_logic_0_10 (BUFx4, 23 loads over
  # 235 x 98 um, kept from repair as designed) read 404 ps here and 380
  # extracted. Such a net's far half of loads gets a buffer of its own, and
  # a driver still over is then sized up in its family until its loads read
  # under 70% of the limit, as repair_design's margin asks
  # (flow/slew_sizing.tcl). Clock tree drivers are left to the tree.
  set tree {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [expr {[$net getSigType] eq "CLOCK" ? [$net getFirstOutput] : "NULL"}]
    if {$driver ne "NULL"} {
      lappend tree [$driver getInst]
    }
  }
  utl::report "after repair_design: [sta::max_slew_violation_count] pins over the slew limit"
  set splits [split_for_slew $tree]
  utl::report "slew splits:\n  [join $splits "\n  "]"
  lassign [size_for_slew $tree 0.7] sized unfixed
  utl::report "slew sizing:\n  [join $sized "\n  "]"
  if {[llength $unfixed]} {
    utl::report "slew left after sizing:\n  [join [lsort -unique $unfixed] "\n  "]"
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  # The setup margin is 20 ps: with 5 ps the fifth pass read -7.2 ps at SS
  # here and -29.0 ps at sign-off (part of that the port budgets' reference
  # register, which is now read again above).
  repair_timing -setup -hold -setup_margin 20 -hold_margin 10 -repair_tns 100 -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental

  # Second round on the new routes
  # The fourth pass's repair reached +5.4 ps at SS, and the new routes of the
  # nets it changed read -41.8 ps, so the repair runs once more on them.
  estimate_parasitics -global_routing
  utl::report "after the first repair:"
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 5 -format end
  repair_timing -setup -hold -setup_margin 20 -hold_margin 10 -repair_tns 100 -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $flow_dir/reports/5_1_congestion_repaired.rpt
  check_placement -verbose
  check_supplies

  estimate_parasitics -global_routing
  utl::report "after repair: [sta::max_slew_violation_count] pins over the slew limit,\
    [sta::max_capacitance_violation_count] over the capacitance limit"
  write_figures $flow_dir/reports/5_1_grt.txt
  report_design_area
  write_guides $flow_dir/5_1_route.guide
  write_stage 5_1_1_grt
} else {
  read_stage 5_1_grt
  routing_setup

  # Detailed route
  # A marker report after every pass, so that a slow route's remaining
  # markers can be located before it ends
  detailed_route -output_drc $flow_dir/reports/5_route_drc.rpt -verbose 1 \
    -droute_end_iter 64 -drc_report_iter_step 1

  # Antennas
  # The technology LEF has no antenna rules and the kit no diode cell, so the
  # check on the final wires is run for the record and has nothing to repair.
  check_antennas -report_file $flow_dir/reports/5_route_antennas.txt
  if {![design_is_routed]} {
    error "nets are left unrouted"
  }

  # Figures on the placement estimate, extraction comes with the views
  estimate_parasitics -placement
  write_figures $flow_dir/reports/5_route.txt
  write_stage 5_route
}
