# ECO with new wires on the swapped routed database: driver sizing for the
# slew misses and cell sizing for the setup misses, read on the extracted
# wires at SS, then a detailed route of only the nets that changed.
# The repair session reads SS alone, since with two corners in one session a
# generated clock's latency mixes them. Hold is read afterwards, one mode and
# corner a session, on a new extraction (flow/backend.mk).
source flow/setup.tcl
foreach lib $::env(SLOW_CORNER_LIBS) {
  read_liberty $lib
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
  return [format "SS setup_wns %.1f tns %.1f slew violations %d cap violations %d" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# The repair session reads the swapped database, and the routing session the
# repaired one that the repair session writes.
set routing [expr {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "route"}]
read_stage [expr {$routing ? "5_eco_repaired" : "5_eco_swap"}]
set block [ord::get_db_block]

kit_setup
routing_layers

# Parasitics of the routed wires, as the swap ECO extracted them; a swap
# changes no wire, so they hold for the swapped database. They are read
# ahead of the constraints, because at_mean_arrival picks the port budgets'
# reference register from the arrivals at the time the SDC is read. Read the
# other way round, the reference sat about 35 ps off sign-off's, and the
# flow missed the -29 ps input paths of the fifth pass's sign-off.
if {!$routing} {
  read_spef $flow_dir/5_eco.spef
}

# Constraints
# This is the only place where the stage reads constraints.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
check_constraints $::env(FLOW_SDC)
end_step setup

# Routing session
if {$routing} {
  set report [open $flow_dir/reports/5_eco_route.txt a]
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

  # Detailed route, one search-and-repair pass at a time. The first pass
  # routes in the incremental rip-up mode, which takes up only the nets
  # without wires; the later ones repair markers where they stand (rip-up
  # mode DRC), with rising marker costs, until none is left or the passes
  # run out. Arguments: worker size in gcells, offset, maze iterations, DRC
  # cost, marker cost, fixed-shape cost, marker decay, rip-up mode (0 DRC,
  # 3 incremental), follow the guides.
  set passes {
    {7 0 3 8 0 8 0.95 3 1}
    {7 -2 8 8 32 8 0.95 0 0}
    {7 -5 8 8 32 8 0.95 0 0}
    {7 0 8 16 64 16 0.95 0 0}
    {7 -1 8 16 64 16 0.95 0 0}
    {7 -3 8 32 128 32 0.95 0 0}
    {7 -4 8 32 128 32 0.95 0 0}
    {7 -6 8 64 256 64 0.95 0 0}
    {7 -2 8 64 256 64 0.95 0 0}
    {7 -5 8 64 256 64 0.95 0 0}
  }
  utl::teeStringBegin
  detailed_route -single_step_dr -output_drc $flow_dir/reports/5_eco_drc.rpt -verbose 1
  set markers {}
  foreach pass $passes {
    drt::step_dr {*}$pass
    lappend markers [drt::detailed_route_num_drvs]
    utl::report "ECO route pass [llength $markers]: [lindex $markers end] markers"
    if {[lindex $markers end] == 0} {
      break
    }
  }
  drt::step_end
  set router [utl::teeStringEnd]
  end_step detailed_route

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
  puts $report "router markers after each pass: $markers"
  flush $report

  check_antennas -report_file $flow_dir/reports/5_eco_antennas.txt
  if {![design_is_routed]} {
    close $report
    utl::error FLW 22 "nets are left unrouted after the ECO"
  }
  if {[lindex $markers end] != 0} {
    close $report
    utl::error FLW 27 "the ECO route left [lindex $markers end] markers"
  }
  check_placement -verbose
  check_supplies
  end_step checks

  # An incremental route touches few nets besides the changed ones, the
  # neighbours of its markers; a restart over the block takes up about
  # 90,000.
  if {$disturbed > 20 * $rerouted + 200} {
    close $report
    utl::error FLW 23 "the detailed route was not incremental: $disturbed other nets touched for $rerouted changed"
  }

  write_stage 5_eco
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $flow_dir/5_eco_route.spef.tmp
  file rename -force $flow_dir/5_eco_route.spef.tmp $flow_dir/5_eco_route.spef
  end_step extraction
  puts $report "routing session steps\n[join $step_lines \n]"
  close $report
  exit
}

# Repair session
set report [open $flow_dir/reports/5_eco_route.txt w]

# Clock tree kept
# Every buffer, inverter and mux that drives a clock net is marked
# don't-touch, so that the setup repair leaves the tree as built.
set kept {}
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
  lappend kept $inst
}
utl::report "[llength $kept] clock tree cells marked don't-touch"

# Figures before
set before [figures]
utl::report "before the ECO: $before"
puts $report "before, extracted: $before"
flush $report
end_step parasitics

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

# The resizer's moves call the global router's incremental update (a flavour
# swap crashed in repair_timing without it), so the global-route stage's
# routes are read back and an incremental global route is opened. It is
# never closed: closing it rewrote the guides of 55,671 nets for 31 changed
# ones (see below).
read_guides $flow_dir/5_1_route.guide
global_route -start_incremental
end_step "global route state"

# Slew: each driver of a net with a load over the limit is sized up, to the
# smallest drive that brings every load of the net under 90% of its limit
# (flow/slew_sizing.tcl).
source flow/slew_sizing.tcl
lassign [size_for_slew $kept 0.9] sized unfixed
puts $report "slew sizing:\n  [join $sized "\n  "]"
if {[llength $unfixed]} {
  puts $report "slew left:\n  [join [lsort -unique $unfixed] "\n  "]"
}
set after_slew [figures]
utl::report "after slew sizing: $after_slew"
puts $report "after slew sizing: $after_slew"
flush $report
end_step "slew sizing"

# Setup: sizing and flavour swaps alone, with 5 ps of margin; no buffer is
# added or removed and no gate cloned, so that only the sized cells' nets
# change. The timer reads the extracted wires throughout.
repair_timing -setup -setup_margin 5 -skip_buffering -skip_buffer_removal -skip_gate_cloning \
  -skip_pin_swap -skip_size_down -verbose
set repaired [figures]
utl::report "after setup sizing: $repaired"
puts $report "after setup sizing, extracted wires of the old layout: $repaired"
flush $report
end_step repair_timing

foreach inst $kept {
  $inst setDoNotTouch 0
}

# Legalize sized cells; every cell that kept its master stays where it is.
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

# The incremental global route is not closed. The sized cells keep their places to within a
# site or two, so each changed net keeps the route guides that the routed
# database holds, and the router takes up only the nets without wires. An
# incremental global route (read_guides, global_route -start_incremental and
# -end_incremental) rewrote the guides of 55,671 nets for 31 changed ones,
# and the router then took up every net whose guides had changed, over the
# whole block (runs/eco_stage.rst).
set unguided {}
foreach name $reroute {
  if {![llength [[$block findNet $name] getGuides]]} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  close $report
  utl::error FLW 29 "changed nets without route guides: [join $unguided]"
}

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
# Pins without an access point
# The router stops with DRT-1231 on a pin that its pin access left without
# an access point, on nets that the ECO did not change too (the flops of
# u_duplicate_mark.table_way[3] in the first trials, 14 minutes into each).
# Pin access is run here on the repaired database; every routed net with
# such a pin loses its wires and is routed with the changed ones.
pin_access
set no_access {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]
        || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {![llength [$iterm getPrefAccessPoints]]} {
      dict lappend no_access [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts $report "pins without an access point: [join [dict values $no_access]]"
if {[dict size $no_access] > 200} {
  close $report
  utl::error FLW 31 "[dict size $no_access] nets have pins without an access point"
}
dict for {name pins} $no_access {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$name ni $reroute} {
    lappend reroute $name
  }
}
end_step "pin access"

set names [open $flow_dir/reports/5_eco_nets.txt w]
puts $names [join $reroute \n]
close $names
puts $report "nets to route [llength $reroute] (names in 5_eco_nets.txt)"
flush $report

write_stage 5_eco_repaired
end_step "write repaired database"
puts $report "repair session steps\n[join $step_lines \n]"
close $report
if {[info exists ::env(ECO_REPAIR_ONLY)]} {
  exit
}

# Detailed route in a session of its own
# On a routed database this router has restarted over the whole block
# (runs/eco_stage.rst), which here takes four hours and 48 GB at 14 threads
# whose first pass reads 6,851 markers 30% of the way and 22,136 at its end.
# The routing session is therefore watched, and stopped once it reports more
# markers than marker_limit, or holds more than route_memory_gb: the
# machine's 47 GB and part of its swap, since the whole route's first pass
# held 40 GB. The incremental first pass of 32 changed nets read 892 markers
# 30% of the way (fifth pass), so a limit of ten a net stopped a route that
# was not restarting.
set route_memory_gb 60
set marker_limit [expr {max(100 * [llength $reroute], 5000)}]
set ::env(ECO_STEP) route

# The router can stop with DRT-1231 on a pin that has no access point, on a
# net that the ECO did not change. That net then loses its wires too, and
# the route starts again, up to route_attempts times.
set route_attempts 6

proc read_session {} {
  global session stopped marker_limit session_pid no_access
  while {[gets $session line] >= 0} {
    puts $line
    if {[regexp {Completing +[0-9]+% with ([0-9]+) violations} $line -> markers]
        && $markers > $marker_limit && $stopped eq ""} {
      set stopped "$markers markers, more than $marker_limit"
      exec kill $session_pid
    }
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend no_access $pin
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

for {set attempt 1} {1} {incr attempt} {
  set no_access {}
  set stopped ""
  unset -nocomplain ::session_done
  set session [open "|openroad -exit -no_init -no_splash -threads $::env(THREADS) [info script] 2>@1" r]
  fconfigure $session -blocking 0 -buffering line
  set session_pid [pid $session]
  fileevent $session readable read_session
  watch_memory
  vwait ::session_done
  fconfigure $session -blocking 1
  set failed [catch {close $session} message]
  set report [open $flow_dir/reports/5_eco_route.txt a]
  if {$stopped ne ""} {
    puts $report "detailed route attempt $attempt stopped: $stopped"
    close $report
    utl::error FLW 24 "the detailed route was not incremental and was stopped: $stopped"
  }
  if {!$failed} {
    close $report
    break
  }
  if {![llength $no_access] || $attempt >= $route_attempts} {
    puts $report "detailed route attempt $attempt failed: $message"
    close $report
    utl::error FLW 25 "the routing session failed: $message"
  }
  foreach pin $no_access {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
    }
    if {$inst eq "NULL" || [set iterm [$inst findITerm [file tail $pin]]] eq "NULL"
        || [set net [$iterm getNet]] eq "NULL"} {
      close $report
      utl::error FLW 30 "pin $pin of DRT-1231 not found"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend reroute [$net getName]
    puts $report "detailed route attempt $attempt: DRT-1231 on $pin, net [$net getName] loses its wires"
  }
  close $report
  set names [open $flow_dir/reports/5_eco_nets.txt w]
  puts $names [join [lsort -unique $reroute] \n]
  close $names
  write_stage 5_eco_repaired
}
