# Clock-leaf ECO on the routed database: a clock net whose sinks
# read over the clock slew limit at TT is routed again, on M4 to M7, in a
# window of the block cut out around it, and its new wires replace the old
# ones in the block.
#
# Cause. The global router gives its clock layer range (M4 to M7,
# routing_layers in flow/setup.tcl) only to clock nets that drive other
# clock cells; a leaf that drives registers is routed as a signal, from M2
# up. The leaf clkbuf_4_2__f_u_binner.u_bucket_map.compare_clock took 44 um
# of M2 and 28 um of M3 to its five registers 47 um away, and they read
# 61.9 ps at TT against the 60 ps limit (runs/clock_leaf_eco.rst).
#
# Why a window. This router restarts over the whole block on a routed
# database (runs/eco_stage.rst). In the window every other net is held as
# special wiring, so the router takes up only the selected nets, over an
# area of a few thousand square microns.
#
# Sessions, by ECO_CLOCK_STEP:
#   select  reads the routed database (5_route) at TT on a new extraction
#           (5_eco_clock_before.spef), lists the clock nets with a sink over
#           the limit in reports/5_eco_clock_nets.txt and their window, the
#           box around their cells with the margin, in
#           reports/5_eco_clock_window.txt.
#   cut     if there are any, writes the window as a DEF
#           (5_eco_clock_cut.def): the cells that touch the window, every
#           wire, the listed nets without theirs, no ports, and the die set
#           to the window grown to hold those cells whole. It is a session
#           of its own, since an extraction rewrites the wires of the
#           session that made it. scripts/eco_hold_nets.py window then
#           holds every other net as special wiring (5_eco_clock_window.def).
#   route   reads that DEF on the kit's technology read as the floorplan
#           read it, routes the listed nets with M4 to M7 as their global
#           route's layers, and writes 5_eco_clock_routed.odb. It fails on
#           a router marker, or on a wire within 1 um of the window's edge.
#   splice  reads the routed database, gives each listed net the wires of
#           the window's route, compared opcode by opcode, and writes
#           5_eco_clock.odb; then reads the sinks again at TT on a new
#           extraction (5_eco_clock.spef).
# The swap ECO (flow/eco_swap.tcl) then starts from 5_eco_clock.odb.
source flow/setup.tcl
set step $::env(ECO_CLOCK_STEP)
set limit_ps $::env(CLOCK_SLEW_LIMIT_PS)
set margin_um $::env(ECO_CLOCK_MARGIN_UM)
set report_path $flow_dir/reports/5_eco_clock.txt
set names_path $flow_dir/reports/5_eco_clock_nets.txt

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Clock pins of registers, latches, clock gates and macros on clock nets,
# the pins that the clock slew limit judges, and their worst slew at the
# loaded corner, in ps. The tree's own buffer inputs are left out.
proc clock_sinks {block} {
  set sinks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || !([$master isSequential] || [$master isBlock]
          || [string match ICG* [$master getName]])} {
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 40 "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] not found in the timer"
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      lappend sinks [list $slew [$net getName] [get_full_name $pin]]
    }
  }
  return [lsort -real -decreasing -index 0 $sinks]
}

# Routed length of a net by layer, in um
proc layer_lengths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lengths {}
  set previous {}
  set layer ""
  while {1} {
    set op [$decoder next]
    if {$op == 12} {
      break
    }
    if {$op in {0 1 2 3}} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op in {4 5}} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$op in {6 7}} {
      set previous {}
    }
  }
  set out {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend out $layer [format %.1f [um [dict get $lengths $layer]]]
  }
  return $out
}

# Box around the points of a wire, in DEF units
proc wire_box {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set box {inf inf -inf -inf}
  while {1} {
    set op [$decoder next]
    if {$op == 12} {
      break
    }
    if {$op in {4 5}} {
      lassign [$decoder getPoint] x y
      set box [list [expr {min([lindex $box 0], $x)}] [expr {min([lindex $box 1], $y)}] \
        [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]
    }
  }
  return $box
}

# Wire opcodes of a net as text, to compare a copied wire with its source
proc wire_ops {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set op [$decoder next]
    if {$op == 12} {
      break
    }
    switch $op {
      0 { lappend ops "path [[$decoder getLayer] getName] [$decoder getWireType]" }
      4 { lappend ops "point [$decoder getPoint]" }
      5 { lappend ops "point [$decoder getPoint_ext]" }
      6 { lappend ops "via [[$decoder getVia] getName]" }
      7 { lappend ops "via [[$decoder getTechVia] getName]" }
      8 { lappend ops rect }
      default { lappend ops "op $op" }
    }
  }
  return $ops
}

proc read_names {path} {
  set file [open $path]
  set names [split [string trim [read $file]] \n]
  close $file
  return [lsearch -all -inline -not -exact $names ""]
}

if {$step eq "select"} {
  read_stage 5_route
  set block [ord::get_db_block]
  set lengths {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set lengths [$net getName] [layer_lengths $net]
    }
  }
  kit_setup
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $flow_dir/5_eco_clock_before.spef
  read_spef $flow_dir/5_eco_clock_before.spef
  set ::clock_tree_built 1
  read_constraints $::env(FLOW_SDC)

  set report [open $report_path w]
  set sinks [clock_sinks $block]
  set selected {}
  set near {}
  foreach sink $sinks {
    lassign $sink slew name pin
    if {$slew > 0.9 * $limit_ps} {
      lappend near [format "  %6.1f ps  %s  (net %s)" $slew $pin $name]
    }
    if {$slew > $limit_ps && $name ni $selected} {
      lappend selected $name
    }
  }
  puts $report "clock sinks over 90% of the $limit_ps ps slew limit at TT, routed database, new extraction:\n[join $near \n]"
  # An empty list leaves the file empty, which make reads as "no net".
  set names [open $names_path w]
  if {[llength $selected]} {
    puts $names [join $selected \n]
  }
  close $names
  if {![llength $selected]} {
    puts $report "no clock net over the limit; the ECO leaves the database as it is"
    close $report
    exit
  }

  # Window: the selected nets' cells with the margin, inside the core
  set units [$block getDbUnitsPerMicron]
  set margin [expr {round($margin_um * $units)}]
  set x_low inf
  set y_low inf
  set x_high -inf
  set y_high -inf
  foreach name $selected {
    set net [$block findNet $name]
    puts $report "net $name before: wires by layer (um) [dict get $lengths $name]"
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set x_low [expr {min($x_low, [$box xMin])}]
      set y_low [expr {min($y_low, [$box yMin])}]
      set x_high [expr {max($x_high, [$box xMax])}]
      set y_high [expr {max($y_high, [$box yMax])}]
    }
  }
  set core [$block getCoreArea]
  set x_low [expr {max([$core xMin], $x_low - $margin)}]
  set y_low [expr {max([$core yMin], $y_low - $margin)}]
  set x_high [expr {min([$core xMax], $x_high + $margin)}]
  set y_high [expr {min([$core yMax], $y_high + $margin)}]
  if {$x_high - $x_low > 200 * $units || $y_high - $y_low > 200 * $units} {
    close $report
    utl::error FLW 41 "the clock ECO's window is over 200 um on a side: [list $x_low $y_low $x_high $y_high]"
  }
  puts $report [format "window (um) %.3f %.3f %.3f %.3f" [um $x_low] [um $y_low] [um $x_high] [um $y_high]]
  close $report
  set file [open $flow_dir/reports/5_eco_clock_window.txt w]
  puts $file "$x_low $y_low $x_high $y_high"
  close $file
  exit
}

# The cut, in a session of its own, since the extraction rewrites the
# wires of the session that made it
if {$step eq "cut"} {
  read_stage 5_route
  set block [ord::get_db_block]
  set selected [read_names $names_path]
  set file [open $flow_dir/reports/5_eco_clock_window.txt]
  lassign [read $file] x_low y_low x_high y_high
  close $file

  # The cut: cells that touch the window, the selected nets without wires,
  # no ports and no rows, and the die set to the window
  foreach name $selected {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # This session writes no database, so the don't-touch marks that would
  # stop the cut are cleared in it.
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  # The die is the window grown to hold every kept cell whole, since the
  # global router stops on a pin outside the die. The route itself must keep
  # 1 um inside the window, where every shape is present.
  set die [list $x_low $y_low $x_high $y_high]
  set kept 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= $x_low || [$box xMin] >= $x_high || [$box yMax] <= $y_low || [$box yMin] >= $y_high} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    } else {
      $inst setPlacementStatus FIRM
      incr kept
      set die [list [expr {min([lindex $die 0], [$box xMin])}] [expr {min([lindex $die 1], [$box yMin])}] \
        [expr {max([lindex $die 2], [$box xMax])}] [expr {max([lindex $die 3], [$box yMax])}]]
    }
  }
  set report [open $report_path a]
  puts $report [format "die of the cut (um) %.3f %.3f %.3f %.3f, %d cells" {*}[lmap value $die {um $value}] $kept]
  close $report
  foreach bterm [$block getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
  foreach row [$block getRows] {
    odb::dbRow_destroy $row
  }
  $block setDieArea [odb::Rect x_die {*}$die]
  utl::report "window cut: $kept cells kept"
  write_def $flow_dir/5_eco_clock_cut.def
  exit
}

if {$step eq "route"} {
  # The technology and libraries are read as the floorplan stage read them,
  # so that layers and vias get the block's numbers; the splice compares
  # every copied wire by layer and via name.
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $flow_dir/5_eco_clock_window.def
  set block [ord::get_db_block]
  set selected [read_names $names_path]

  # The listed nets are the only regular nets with pins left to route. Their
  # layers are the clock range that the tree's other nets get.
  # The detailed router then gets the block's layers, so that it may reach
  # the M1 pins through M2 and M3 as every other net does.
  set_routing_layers -signal M4-M7 -clock M4-M7
  global_route -verbose
  routing_layers
  detailed_route -output_drc $flow_dir/reports/5_eco_clock_drc.rpt -verbose 1
  set markers [drt::detailed_route_num_drvs]

  set report [open $report_path a]
  puts $report "window route: $markers router markers"
  set file [open $flow_dir/reports/5_eco_clock_window.txt]
  lassign [read $file] x_low y_low x_high y_high
  close $file
  set guard [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
  set failed {}
  foreach name $selected {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend failed "$name has no wires"
      continue
    }
    lassign [wire_box $wire] box_x_low box_y_low box_x_high box_y_high
    puts $report "net $name after: wires by layer (um) [layer_lengths $net]"
    if {$box_x_low < $x_low + $guard || $box_y_low < $y_low + $guard
        || $box_x_high > $x_high - $guard || $box_y_high > $y_high - $guard} {
      lappend failed "$name comes within 1 um of the window's edge"
    }
  }
  close $report
  if {$markers != 0} {
    utl::error FLW 42 "the window route left $markers markers"
  }
  if {[llength $failed]} {
    utl::error FLW 43 [join $failed "; "]
  }
  write_db $flow_dir/5_eco_clock_routed.odb
  exit
}

if {$step eq "splice"} {
  read_stage 5_route
  set block [ord::get_db_block]
  set selected [read_names $names_path]
  set window_db [odb::dbDatabase_create]
  odb::read_db $window_db $flow_dir/5_eco_clock_routed.odb
  set window_block [[$window_db getChip] getBlock]
  set report [open $report_path a]
  foreach name $selected {
    set net [$block findNet $name]
    set source [[$window_block findNet $name] getWire]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    $wire append $source
    if {[wire_ops $wire] ne [wire_ops $source]} {
      close $report
      utl::error FLW 44 "the wires copied to $name differ from the window's route"
    }
    puts $report "net $name spliced: [llength [wire_ops $wire]] wire opcodes"
  }
  close $report
  if {![design_is_routed]} {
    utl::error FLW 45 "nets are left unrouted after the clock ECO"
  }
  write_stage 5_eco_clock

  # The sinks again at TT, on a new extraction
  kit_setup
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $flow_dir/5_eco_clock.spef.tmp
  file rename -force $flow_dir/5_eco_clock.spef.tmp $flow_dir/5_eco_clock.spef
  # The timer reads the extraction from the SPEF, ahead of the constraints
  # as in the other ECO sessions.
  read_spef $flow_dir/5_eco_clock.spef
  set ::clock_tree_built 1
  read_constraints $::env(FLOW_SDC)
  set report [open $report_path a]
  set near {}
  foreach sink [clock_sinks $block] {
    lassign $sink slew name pin
    if {$slew > 0.9 * $limit_ps} {
      lappend near [format "  %6.1f ps  %s  (net %s)" $slew $pin $name]
    }
  }
  puts $report "clock sinks over 90% of the limit at TT after the ECO, new extraction:\n[join $near \n]"
  foreach name $selected {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        puts $report [format "  %s slew %.1f ps" [get_full_name $pin] \
          [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
      }
    }
  }
  close $report
  exit
}

utl::error FLW 46 "unknown ECO_CLOCK_STEP $step"
