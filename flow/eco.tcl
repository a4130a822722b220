# ECO on the routed database, repaired on extracted parasitics and rerouted where it changed
define_corners slow fast
source flow/setup.tcl
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_CORNER_LIBS) {
    read_liberty -corner $corner $lib
  }
}

# Step times and peak memory
# The peak is the session's resident high-water mark as the kernel counts it.
set step_start [clock milliseconds]
set step_lines {}
proc end_step {name} {
  global step_start step_lines
  set seconds [expr {([clock milliseconds] - $step_start) / 1000.0}]
  set status [open /proc/self/status]
  regexp {VmHWM:\s+([0-9]+) kB} [read $status] -> peak
  close $status
  lappend step_lines [format "%-26s %8.1f s  peak %6.2f GB" $name $seconds [expr {$peak / 1048576.0}]]
  utl::report [lindex $step_lines end]
  set step_start [clock milliseconds]
}

proc figures {} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%s setup_wns %.1f tns %.1f hold_wns %.1f tns %.1f" $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  # sta::max_fanout_violation_count crashes in this build (signal 11 in
  # CheckFanouts), so fanout is left to repair_design and sign-off.
  lappend lines [format "violations slew %d cap %d fanout not counted" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  return [join $lines \n]
}

proc extract {path} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $path
  foreach corner {slow fast} {
    read_spef -corner $corner $path
  }
}

# The repair session reads the routed database, and the routing session the
# repaired one that the repair session writes.
set routing [expr {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "route"}]
read_stage [expr {$routing ? "5_eco_repaired" : "5_route"}]
set block [ord::get_db_block]

kit_setup
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.4

# Constraints
# This is the only place where the stage reads constraints. A mode added for
# the repair is read here too.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
check_constraints $::env(FLOW_SDC)
end_step setup

# Routing session
if {$routing} {
  set report [open $flow_dir/reports/5_eco.txt a]
  set changed {}
  set names [open $flow_dir/reports/5_eco_nets.txt]
  foreach name [split [string trim [read $names]] \n] {
    dict set changed $name 1
  }
  close $names

  set wires {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![dict exists $changed [$net getName]]} {
      dict set wires [$net getName] [list [$wire length] [$wire getLength]]
    }
  }
  end_step "routing setup"

  # Detailed route
  utl::teeStringBegin
  detailed_route -output_drc $flow_dir/reports/5_eco_drc.rpt -verbose 1
  set router [utl::teeStringEnd]
  end_step detailed_route

  set counts [regexp -all -inline {Number of violations = ([0-9]+)} $router]
  if {![regexp {.*(cpu time = [^\n]*peak = [^\n]*)} $router -> router_line] || ![llength $counts]} {
    close $report
    utl::error FLW 21 "the router's log has no violation count or run time"
  }
  set first [lindex $counts 1]
  set last [lindex $counts end]

  # Nets whose wires the router changed besides the changed ones
  set disturbed 0
  dict for {name print} $wires {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [list [$wire length] [$wire getLength]] ne $print} {
      incr disturbed
    }
  }
  set rerouted [dict size $changed]
  puts $report "nets rerouted $rerouted changed, $disturbed others touched by the router"
  puts $report "router violations first iteration $first, final $last"
  puts $report "router $router_line"
  flush $report

  check_antennas -report_file $flow_dir/reports/5_eco_antennas.txt
  if {![design_is_routed]} {
    close $report
    utl::error FLW 22 "nets are left unrouted after the ECO"
  }
  check_placement -verbose
  check_supplies
  end_step checks

  # An incremental route leaves its first markers near the changed nets and
  # touches few others. A restart over the whole block reads far more of both.
  if {$disturbed > $rerouted || $first > 10 * $rerouted} {
    close $report
    utl::error FLW 23 "the detailed route was not incremental: $disturbed other nets touched and $first markers for $rerouted changed nets"
  }

  # Figures on fresh parasitics, after the database is written
  write_stage 5_eco
  define_process_corner -ext_model_index 0 X
  extract $flow_dir/5_eco_after.spef
  set after [figures]
  utl::report "after the ECO:\n$after"
  end_step "extraction after"
  puts $report "after, extracted\n$after"
  puts $report "routing session steps\n[join $step_lines \n]"
  close $report
  exit
}

# Repair session
set report [open $flow_dir/reports/5_eco.txt w]

# Clock tree kept
# Databases routed before the tree was marked carry no flag, so every buffer,
# inverter and mux that drives a clock net is marked here. Clock gates stay
# free, because a don't-touch gate stops repair_design on its enable net.
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]
      || [$inst isDoNotTouch]} {
    continue
  }
  $inst setDoNotTouch 1
  incr kept
}
utl::report "$kept clock tree cells marked don't-touch"

# Parasitics
# The kit has one set of extraction rules, so both corners read one SPEF.
define_process_corner -ext_model_index 0 X
extract $flow_dir/5_eco_before.spef
set before [figures]
utl::report "extracted, before the ECO:\n$before"
puts $report "before, extracted\n$before"
flush $report
end_step extraction

# Cells and their nets as routed
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}
set routed [cell_states $block]

# Repair
# The global-route stage's routes are read back, so that the incremental
# global route of the changed nets sees the usage of all the others.
read_guides $flow_dir/5_1_route.guide
global_route -start_incremental
end_step "global route state"

repair_design -slew_margin 10 -cap_margin 10 -verbose
end_step repair_design

repair_timing -setup -hold -setup_margin 5 -hold_margin 5 -verbose
end_step repair_timing

# Endpoints that repair_timing leaves with a hold miss (RSZ-0064) get a delay
# cell ahead of the register pin, where setup has room for it.
# The endpoints are named first, because each insertion frees the path ends
# that find_timing_paths returned (a later get_property on one crashed).
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max 0] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
set units [$block getDbUnitsPerMicron]
set index 0
foreach name [lsort -unique $endpoints] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin slack_max] < 60} {
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  incr index
}
utl::report "$index hold delay cells inserted by pin"
set repaired [figures]
puts $report "after repair, extracted wires and estimated new nets\n$repaired"
flush $report

# Legalize new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "NONE"} {
    $inst setPlacementStatus PLACED
  } elseif {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed $name]
      && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
end_step detailed_placement

# Changed cells and nets
# A net is changed when any cell on it is new, removed, resized, moved or
# has its pins swapped. Those nets lose their wires and are routed again.
set now [cell_states $block]
set added 0
set resized 0
set moved 0
set removed 0
set changed {}
dict for {name state} $now {
  if {![dict exists $routed $name]} {
    incr added
  } elseif {[dict get $routed $name] ne $state} {
    lassign [dict get $routed $name] master location orient nets
    if {$master ne [lindex $state 0]} {
      incr resized
    } elseif {$location ne [lindex $state 1] || $orient ne [lindex $state 2]} {
      incr moved
    }
    foreach {pin net} $nets {
      dict set changed $net 1
    }
  } else {
    continue
  }
  foreach {pin net} [lindex $state 3] {
    dict set changed $net 1
  }
}
dict for {name state} $routed {
  if {![dict exists $now $name]} {
    incr removed
    foreach {pin net} [lindex $state 3] {
      dict set changed $net 1
    }
  }
}
set reroute {}
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend reroute $name
}
puts $report [format "cells added %d resized %d moved %d removed %d" $added $resized $moved $removed]
puts $report "nets changed [llength $reroute]"

global_route -end_incremental
end_step "incremental global route"

# Every other net must keep its wires. A net loses them when the resizer tries
# a change on it and takes it back (one in the routed run of 49a1623), and such
# nets are routed with the changed ones. More than a hundred would mean a route
# from scratch, so the stage stops before the router.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
      && [$net getITermCount] + [$net getBTermCount] > 1 && ![dict exists $changed [$net getName]]} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 100} {
  close $report
  utl::error FLW 20 "[llength $unrouted] nets that the ECO did not change have no wires, the route would not be incremental"
}
if {[llength $unrouted]} {
  utl::warn FLW 26 "[llength $unrouted] unchanged nets without wires are routed too: [join [lrange $unrouted 0 9]]"
  puts $report "unchanged nets without wires, routed too: [join $unrouted]"
  lappend reroute {*}$unrouted
}
set names [open $flow_dir/reports/5_eco_nets.txt w]
puts $names [join $reroute \n]
close $names
puts $report "nets to route [llength $reroute] (names in 5_eco_nets.txt)"
flush $report

write_stage 5_eco_repaired
end_step "write repaired database"
puts $report "repair session steps\n[join $step_lines \n]"
close $report

# Detailed route in a session of its own
# On a routed database this router can restart over the whole block, which
# here takes three hours and over 40 GB. The routing session is therefore
# watched, and stopped once it holds more than route_memory_gb or reports far
# more markers than there are changed nets, so that the stage fails within
# minutes. On the routed run of 49a1623 the session held under 5 GB through
# pin access and track assignment, and a restart passed 16 GB nine minutes
# into its first iteration.
set route_memory_gb 12
set marker_limit [expr {10 * [llength $reroute]}]
set ::env(ECO_STEP) route
set session [open "|openroad -exit -no_init -no_splash -threads $::env(THREADS) [info script] 2>@1" r]
fconfigure $session -blocking 0 -buffering line
set session_pid [pid $session]
set stopped ""

proc read_session {} {
  global session stopped marker_limit session_pid
  while {[gets $session line] >= 0} {
    puts $line
    if {[regexp {Completing +[0-9]+% with ([0-9]+) violations} $line -> markers]
        && $markers > $marker_limit && $stopped eq ""} {
      set stopped "$markers markers in the first iteration, more than $marker_limit"
      exec kill $session_pid
    }
  }
  if {[eof $session]} {
    set ::session_done 1
  }
}

proc watch_memory {} {
  global session_pid route_memory_gb stopped
  if {[catch {open /proc/$session_pid/status} status]} {
    return
  }
  regexp {VmRSS:\s+([0-9]+) kB} [read $status] -> resident
  close $status
  if {[info exists resident] && $resident > $route_memory_gb * 1048576 && $stopped eq ""} {
    set stopped [format "%.1f GB resident, more than %d GB" [expr {$resident / 1048576.0}] $route_memory_gb]
    exec kill $session_pid
  }
  after 10000 watch_memory
}

fileevent $session readable read_session
watch_memory
vwait ::session_done
fconfigure $session -blocking 1
set failed [catch {close $session} message]
if {$stopped ne ""} {
  set report [open $flow_dir/reports/5_eco.txt a]
  puts $report "detailed route stopped: $stopped"
  close $report
  utl::error FLW 24 "the detailed route was not incremental and was stopped: $stopped"
}
if {$failed} {
  utl::error FLW 25 "the routing session failed: $message"
}
