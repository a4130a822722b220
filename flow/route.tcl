# Routing: global route and repair, or detailed route, by ROUTE_STEP
define_corners slow fast
source flow/setup.tcl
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
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  repair_timing -setup -hold -setup_margin 5 -hold_margin 10 -repair_tns 100 -verbose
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
  repair_timing -setup -hold -setup_margin 5 -hold_margin 10 -repair_tns 100 -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $flow_dir/reports/5_1_congestion_repaired.rpt
  check_placement -verbose
  check_supplies

  estimate_parasitics -global_routing
  write_figures $flow_dir/reports/5_1_grt.txt
  report_clock_skew -setup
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
