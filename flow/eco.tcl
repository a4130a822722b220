# ECO on the routed database: the last setup and hold misses on extracted
# parasitics, repaired in place and rerouted
define_corners slow fast
source flow/setup.tcl
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_CORNER_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_stage 5_route
kit_setup
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
free_scan_enable
check_constraints $::env(FLOW_SDC)

set block [ord::get_db_block]

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $flow_dir/5_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/5_eco_before.spef
}

proc figures {} {
  set line {}
  foreach corner {slow fast} {
    lappend line [format "%s setup_wns %.1f tns %.1f hold_wns %.1f tns %.1f" $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  return [join $line \n]
}
set before [figures]
utl::report "extracted, before the ECO:\n$before"

set report [open $flow_dir/reports/5_eco.txt w]
puts $report "before\n$before"
if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} {
  puts $report "no violation, database unchanged"
  close $report
  write_stage 5_eco
  exit
}

# Cells as they stand
# After the repair, unchanged cells are locked for the legalizer so that only
# new and resized ones move, and every net on a moved, resized or new cell is
# rerouted.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Repair
global_route -start_incremental
repair_timing -setup -hold -setup_margin 0 -hold_margin 5 -verbose

# Endpoints that repair_timing leaves with a hold miss (RSZ-0064) get a delay
# cell ahead of the register pin, where setup has room for it.
# The endpoints are named first, because each insertion frees the path ends
# that find_timing_paths returned (a later get_property on one crashed).
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max 0] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
set index 0
foreach name [lsort -unique $endpoints] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin slack_max] < 60} {
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set units [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  incr index
}
utl::report "$index hold delay cells inserted by pin"

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "NONE"} {
    $inst setPlacementStatus PLACED
  } elseif {[dict exists $placed $name]
      && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every touched net
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]
      && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "[dict size $touched] nets rerouted"

global_route -end_incremental

# An ECO's detailed route on a routed block can stop on DRT-1231, a pin with no
# access point, on nets that were not touched. Then every signal wire is
# destroyed and the block is routed again along the kept guides.
if {[catch {detailed_route -output_drc $flow_dir/reports/5_eco_drc.rpt -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  utl::warn FLW 10 "detailed route stopped on DRT-1231, routing every signal net again"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $flow_dir/reports/5_eco_drc.rpt -verbose 1
}
check_antennas -report_file $flow_dir/reports/5_eco_antennas.txt
if {![design_is_routed]} {
  error "nets are left unrouted after the ECO"
}
check_placement -verbose
check_supplies

# Figures on fresh parasitics, after the database is written
write_stage 5_eco
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $flow_dir/5_eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/5_eco_after.spef
}
set after [figures]
puts $report "after\n$after"
close $report
utl::report "after the ECO:\n$after"
