# ECO in place on the routed database: threshold-voltage swaps only
# A cell of the kit has the same outline and the same pin shapes in each of
# its threshold flavours, so swapping one for another changes no wire, and
# the routed database stays routed. This router restarts over the whole
# block on any ECO that needs new wires (runs/eco_stage.rst), so this stage
# repairs what a swap can: setup by faster cells, hold by slower ones, and
# slew by a faster driver.
#
# The stage is a series of sessions on one extraction, by ECO_PASS:
#   extract  parasitics of the routed wires, written once to 5_eco.spef;
#            the swaps change no wire, so every later pass reads it
#   func     setup swaps and slew swaps at SS, hold swaps at FF, with func
#            read at both corners in one session
#   shift, capture, bist, one corner a session (ECO_CORNER), hold swaps
#            only, on cells whose func setup slack the func pass wrote down
#   read     one mode (ECO_MODE) read without change, for the record
# Each pass reads and writes the database ECO_STAGE (5_eco_swap), which make
# copies from 5_eco_clock.odb, the clock-leaf ECO's (flow/eco_clock.tcl); a
# read pass may name another database and its extraction (ECO_STAGE, ECO_SPEF). Every swap is listed in
# reports/5_eco_swaps.txt.
set pass $::env(ECO_PASS)
set mode [expr {$pass eq "read" ? $::env(ECO_MODE) : ($pass eq "extract" ? "func" : $pass)}]
set corners [expr {[info exists ::env(ECO_CORNER)] && $::env(ECO_CORNER) ne "" ? [list $::env(ECO_CORNER)] : {slow fast}}]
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
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "5_eco_swap"}]
read_stage $eco_stage
set block [ord::get_db_block]
set db [ord::get_db]
kit_setup

# Hold margin, setup margin kept by a hold swap, and the func setup slack a
# test-mode swap needs, in ps
set hold_margin 8
set setup_margin 3
set setup_keep 5
set func_guard 40
set slvt_limit_pct 24.0

# ECO_ESTIMATE, for trying the stage on a globally routed database, times on
# global-route parasitics in place of the extraction.
set estimate [expr {[info exists ::env(ECO_ESTIMATE)] && $::env(ECO_ESTIMATE) ne ""}]
set spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$flow_dir/5_eco.spef"}]
if {$estimate} {
  if {$pass eq "extract"} {
    exit
  }
  routing_layers
  global_route -start_incremental
  estimate_parasitics -global_routing
} elseif {$pass eq "extract"} {
  # The kit has one set of extraction rules, so both corners read one SPEF.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef.tmp
  file rename -force $spef.tmp $spef
  exit
}
if {!$estimate} {
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
  }
}

# Parasitics after swaps
# With ECO_ESTIMATE a swap leaves its nets without estimates, and the timer
# then falls back on wire-load models (-1.3 ns at SS after two swaps in a
# trial), so each round and each reading estimates again. The extraction
# read from SPEF stays attached to the nets, since a swap keeps every pin.
proc refresh_parasitics {} {
  if {$::estimate} {
    estimate_parasitics -global_routing
  }
}

proc scene_args {corner} {
  return [expr {[llength $::corners] > 1 ? [list -scene $corner] : {}}]
}

proc figures {mode label} {
  refresh_parasitics
  set line "5_eco $mode $label"
  foreach corner $::corners {
    set scene [scene_args $corner]
    append line [format " %s setup %.1f tns %.1f hold %.1f tns %.1f" $corner \
      [sta::worst_slack {*}$scene -max] [sta::total_negative_slack {*}$scene -max] \
      [sta::worst_slack {*}$scene -min] [sta::total_negative_slack {*}$scene -min]]
  }
  append line [format " slew violations %d" [sta::max_slew_violation_count]]
  utl::report $line
  set report [open $::flow_dir/reports/5_eco.txt a]
  puts $report $line
  close $report
}

# Flavour siblings
# A master's name ends in _ASAP7_75t_ and its flavour, R, L or SL. A swap is
# allowed only where the sibling has the same size and the same pin shapes.
set geometry_ok {}
proc geometry {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}
proc sibling {master step} {
  set order {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> base flavour]} {
    return ""
  }
  set index [expr {[lsearch $order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set other [$::db findMaster $base[lindex $order $index]]
  if {$other eq "NULL"} {
    return ""
  }
  set key "[$master getName] [$other getName]"
  if {![dict exists $::geometry_ok $key]} {
    dict set ::geometry_ok $key [expr {[geometry $master] eq [geometry $other]}]
  }
  return [expr {[dict get $::geometry_ok $key] ? $other : ""}]
}

# Cells the swaps may change: no clock gate, tap, fill or macro, and nothing
# kept from repair (the clock tree), except the scan_enable tree, whose
# buffers are kept only from resizing and buffering and may change flavour.
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]
      || [string match TAP* [$master getName]] || [string match FILL* [$master getName]]} {
    return 0
  }
  return [expr {![$inst isDoNotTouch] || [string match scan_enable_* [$inst getName]]}]
}

set swap_log [open $flow_dir/reports/5_eco_swaps.txt a]
proc swap {inst master why} {
  set from [[$inst getMaster] getName]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $kept
  puts $::swap_log "$::pass $why [$inst getName] $from [$master getName]"
}

proc slvt_count {} {
  set slvt 0
  set total 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $total]
}

# Cells by name as the timer's reports print them, without escapes
set plain_names {}
foreach inst [$block getInsts] {
  dict set plain_names [string map {\\ {}} [$inst getName]] $inst
}

# Cells that drive a pin over its slew limit, from the violator report
proc slew_drivers {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    if {![dict exists $::plain_names $inst_name]} {
      continue
    }
    set iterm [[dict get $::plain_names $inst_name] findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  return [dict values $drivers]
}

# Every cell's pins and nets, so that the stage can show that only masters changed
proc connections {} {
  set state {}
  foreach inst [$::block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}

# A cell's worst setup slack at its outputs, across the loaded corners. The
# cell is the timer's object, and the slack is read from its output pins.
proc cell_setup_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc cell_hold_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells on a path, as the timer's objects, from the endpoint back
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      set cells [linsert $cells 0 [get_cells -of_objects $pin]]
    }
  }
  return $cells
}

# Setup swaps
# repair_timing's own flavour move also trades a delay cell for a buffer of
# another size (HB4xp67_R for BUFx4_SL, caught by FLW-0034 in a trial on the
# globally routed database), so the swaps are made here. For each endpoint
# under the margin, the cells on its worst path go one flavour faster, from
# the endpoint back, until the endpoint meets the margin. A swap is taken
# back if it leaves the cell's outputs with less hold slack than the margin,
# or than they had.
proc setup_swaps {corner} {
  set count 0
  set scenes [expr {[llength $::corners] > 1 ? [list -scenes $corner] : {}}]
  for {set round 0} {$round < 8} {incr round} {
    refresh_parasitics
    set ends {}
    foreach path [find_timing_paths -path_delay max {*}$scenes -group_path_count 5000 \
        -endpoint_path_count 1 -slack_max $::setup_margin] {
      lappend ends [list [get_property $path endpoint] [path_cells $path]]
    }
    if {![llength $ends]} {
      break
    }
    set done 0
    foreach end $ends {
      lassign $end endpoint cells
      foreach cell $cells {
        if {[get_property $endpoint slack_max] >= $::setup_margin} {
          break
        }
        set inst [sta::sta_to_db_inst $cell]
        if {![swappable $inst]} {
          continue
        }
        set master [$inst getMaster]
        set faster [sibling $master 1]
        if {$faster eq ""} {
          continue
        }
        set hold_before [cell_hold_slack $cell]
        swap $inst $faster "setup $corner"
        if {[cell_hold_slack $cell] < min($hold_before, $::hold_margin)} {
          swap $inst $master "undo"
        } else {
          incr done
        }
      }
    }
    utl::report "setup swaps at $corner, round $round: $done"
    incr count $done
    if {!$done} {
      break
    }
  }
  return $count
}

# Hold swaps
# For each endpoint under the margin, the data-path cell with the most setup
# slack goes one flavour slower, and the swap is taken back if the setup
# slack at the cell falls under setup_keep. In a test-mode pass a cell also
# needs func_guard of func setup slack as the func pass read it.
proc hold_swaps {corner {func_slack {}}} {
  set count 0
  for {set round 0} {$round < 12} {incr round} {
    refresh_parasitics
    set tried {}
    set done 0
    set ends {}
    set scenes [expr {[llength $::corners] > 1 ? [list -scenes $corner] : {}}]
    foreach path [find_timing_paths -path_delay min {*}$scenes -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max $::hold_margin] {
      lappend ends [path_cells $path]
    }
    if {![llength $ends]} {
      break
    }
    foreach cells $ends {
      set best ""
      set best_slack -1e9
      foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {[dict exists $tried [$inst getName]] || ![swappable $inst]} {
          continue
        }
        set slower [sibling [$inst getMaster] -1]
        if {$slower eq ""} {
          continue
        }
        if {[llength $func_slack]} {
          if {![dict exists $func_slack [$inst getName]] || [dict get $func_slack [$inst getName]] < $::func_guard} {
            continue
          }
        }
        set slack [cell_setup_slack $cell]
        if {$slack > $best_slack} {
          set best $inst
          set best_cell $cell
          set best_slack $slack
        }
      }
      if {$best eq "" || $best_slack < $::setup_keep + 10} {
        continue
      }
      dict set tried [$best getName] 1
      set master [$best getMaster]
      swap $best [sibling $master -1] "hold $corner"
      if {[cell_setup_slack $best_cell] < $::setup_keep} {
        swap $best $master "undo"
      } else {
        incr done
      }
    }
    utl::report "hold swaps at $corner, round $round: $done"
    incr count $done
    if {!$done} {
      break
    }
  }
  return $count
}

set ::clock_tree_built 1
set connected [connections]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [$inst getMaster]
}
if {$pass eq "read"} {
  read_constraints flow/constraints/$mode.sdc
  figures $mode "after, read"
  exit
}

read_constraints flow/constraints/$mode.sdc
check_constraints flow/constraints/$mode.sdc
figures $mode before

if {$pass eq "func"} {
  # Setup by faster cells, held under the SLVT limit
  lassign [slvt_count] slvt total
  utl::report [format "SLVT before %d of %d, %.2f%%" $slvt $total [expr {100.0 * $slvt / $total}]]
  set sped [setup_swaps slow]
  utl::report "$sped setup swaps at SS"
  figures $mode "after setup swaps"

  # Slew: a faster driver where the flavour allows, one flavour a round,
  # until no driver is over the limit or none has a faster flavour left.
  # A single round took the sixth pass's _078362_ from RVT to LVT only and
  # left its eight loads 0.8 ps over at sign-off (runs/release_1_0.rst).
  set slew_swaps 0
  for {set round 0} {$round < 2} {incr round} {
    refresh_parasitics
    set done 0
    foreach inst [slew_drivers] {
      if {![swappable $inst]} {
        continue
      }
      set faster [sibling [$inst getMaster] 1]
      if {$faster ne ""} {
        swap $inst $faster "slew"
        incr done
      }
    }
    incr slew_swaps $done
    if {!$done} {
      break
    }
  }
  utl::report "$slew_swaps slew swaps"

  set held [hold_swaps fast]
  utl::report "$held hold swaps at FF"
  figures $mode "after hold swaps"

  lassign [slvt_count] slvt total
  set share [expr {100.0 * $slvt / $total}]
  utl::report [format "SLVT after %d of %d, %.2f%%" $slvt $total $share]
  if {$share > $slvt_limit_pct} {
    utl::error FLW 31 [format "the swaps took SLVT to %.2f%%, over %.1f%%" $share $slvt_limit_pct]
  }

  # Func setup slack of each cell, for the test-mode passes
  set table [open $flow_dir/reports/5_eco_func_slack.txt w]
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[swappable $inst] && [sibling [$inst getMaster] -1] ne ""} {
      puts $table "[format %.1f [cell_setup_slack $cell]] [$inst getName]"
    }
  }
  close $table
} else {
  set func_slack {}
  set table [open $flow_dir/reports/5_eco_func_slack.txt]
  foreach line [split [string trim [read $table]] \n] {
    regexp {^(\S+) (.*)$} $line -> slack name
    dict set func_slack $name $slack
  }
  close $table
  set held [hold_swaps [lindex $corners 0] $func_slack]
  utl::report "$held hold swaps in $mode at [lindex $corners 0]"
  figures $mode "after hold swaps"
}
close $swap_log
if {[connections] ne $connected} {
  utl::error FLW 32 "a cell moved or a pin changed its net in a swap-only pass"
}
set changed_masters 0
foreach inst [$block getInsts] {
  set old [dict get $masters_before [$inst getName]]
  if {$old ne [$inst getMaster]} {
    incr changed_masters
    if {[geometry $old] ne [geometry [$inst getMaster]]} {
      utl::error FLW 34 "[$inst getName] went from [$old getName] to [[$inst getMaster] getName], whose outline or pins differ"
    }
  }
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    utl::error FLW 33 "[$inst getName] is unplaced after the swaps"
  }
}
utl::report "$changed_masters cells of another flavour in this pass"
write_stage $eco_stage
