# Driver sizing for slew, shared by global route (flow/route.tcl) and the
# ECO (flow/eco.tcl)

# Drive strengths of a master's family: same function and flavour, ordered
# by the drive in the name (x2, x3, x4f, xp67 for 0.67, ...). Masters on the
# don't-use list are left out.
proc drive_of {name} {
  if {![regexp {^(.+)x(p?)([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> family point digits fast flavour]} {
    return ""
  }
  set drive [expr {$point eq "p" ? double("0.$digits") : double($digits)}]
  return [list $family $flavour [expr {$drive + ($fast eq "f" ? 0.01 : 0)}]]
}
proc stronger {master} {
  set own [drive_of [$master getName]]
  if {$own eq ""} {
    return {}
  }
  lassign $own family flavour drive
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set theirs [drive_of [$other getName]]
      if {$theirs eq "" || [lrange $theirs 0 1] ne [list $family $flavour] || [lindex $theirs 2] <= $drive} {
        continue
      }
      # one library cell a corner; the first corner's stands for all
      set cell [lindex [get_lib_cells -quiet */[$other getName]] 0]
      if {$cell eq "" || [get_property $cell dont_use]} {
        continue
      }
      lappend found [list [lindex $theirs 2] [$other getName]]
    }
  }
  return [lmap pair [lsort -real -index 0 $found] {lindex $pair 1}]
}

# Pins over the slew limit, {pin limit ...}. The report's lines are parsed,
# and a count that differs from the timer's stops the stage.
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend pins $pin $limit
    }
  }
  if {[llength $pins] / 2 != [sta::max_slew_violation_count]} {
    utl::error FLW 28 "parsed [expr {[llength $pins] / 2}] slew violations, the timer counts [sta::max_slew_violation_count]"
  }
  return $pins
}
proc net_slew_ok {net limit share} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $share * $limit} {
      return 0
    }
  }
  return 1
}

# Each driver of a net with a load over the limit is sized up, to the
# smallest drive that brings every load of the net under share of its limit,
# or to the strongest of its family. Drivers in kept (the clock tree) are
# left. The scan-enable tree is don't-touch so that repair leaves its
# buffering as designed; a leaf that misses the slew limit is sized here and
# stays don't-touch. Returns {sized unfixed}, lines for the report.
proc size_for_slew {kept share} {
  set sized {}
  set unfixed {}
  foreach round {1 2} {
    set nets {}
    foreach {name limit} [slew_violators] {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin eq ""} {
        lappend unfixed "$name (port)"
        continue
      }
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $limit
    }
    if {![dict size $nets]} {
      break
    }
    dict for {name limit} $nets {
      set net [get_nets [string map {[ \\[ ] \\]} $name]]
      set driver [[sta::sta_to_db_net $net] getFirstOutput]
      if {$driver eq "NULL" || [lsearch -exact $kept [$driver getInst]] >= 0} {
        lappend unfixed "$name (no driver, or a clock tree cell)"
        continue
      }
      set inst [$driver getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set from [[$inst getMaster] getName]
      set candidates [stronger [$inst getMaster]]
      foreach master $candidates {
        replace_cell [$inst getName] $master
        if {[net_slew_ok $net $limit $share]} {
          break
        }
      }
      $inst setDoNotTouch $held
      if {[llength $candidates]} {
        lappend sized "[$inst getName] $from -> [[$inst getMaster] getName] for $name"
      } else {
        lappend unfixed "$name (driver $from is the strongest)"
      }
    }
  }
  return [list $sized $unfixed]
}

# Each net of four loads or more with a load over the limit, whose driver is
# not in kept, gives the half of its loads farther from the driver (split
# along the longer side of the loads' box) to a new BUFx4f of the driver's
# flavour at that half's centre, named slew_split_*. A don't-touch driver
# (the scan-enable tree) gives the new buffer don't-touch too. Returns one
# line a split net, for the report.
proc split_for_slew {kept} {
  set nets {}
  foreach {name limit} [slew_violators] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin ne ""} {
      dict set nets [get_full_name [get_nets -of_objects $pin]] $limit
    }
  }
  set lines {}
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  dict for {name limit} $nets {
    set dbnet [sta::sta_to_db_net [get_nets [string map {[ \\[ ] \\]} $name]]]
    set driver [$dbnet getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact $kept [$driver getInst]] >= 0} {
      continue
    }
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$dbnet getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $loads] < 4} {
      continue
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    lassign [$driver getAvgXY] found driver_x driver_y
    set loads [lsort -real -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set first [lrange $loads 0 [expr {$half - 1}]]
    set second [lrange $loads $half end]
    set own [expr {$axis == 1 ? $driver_x : $driver_y}]
    set far [expr {abs([lindex $first 0 $axis] - $own) > abs([lindex $second end $axis] - $own) ? $first : $second}]
    set pins {}
    set sx 0
    set sy 0
    foreach load $far {
      set iterm [lindex $load 0]
      # database names carry their brackets escaped already
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set sx [expr {$sx + [lindex $load 1]}]
      set sy [expr {$sy + [lindex $load 2]}]
    }
    set inst [$driver getInst]
    set flavour R
    regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour
    # insert_buffer refuses a don't-touch net (RSZ-3006), so the mark is
    # lifted for the edit and set again on the driver, the net and the new
    # buffer with its net.
    set held [$inst isDoNotTouch]
    set net_held [$dbnet isDoNotTouch]
    $inst setDoNotTouch 0
    $dbnet setDoNotTouch 0
    # A load cell marked don't-touch (a scan-enable tree buffer) refuses a
    # buffer ahead of it too (ODB-1211), so its mark is lifted for the edit
    # as well; the cell itself is not changed.
    set held_loads {}
    foreach load $far {
      set load_inst [[lindex $load 0] getInst]
      if {[$load_inst isDoNotTouch]} {
        lappend held_loads $load_inst
        $load_inst setDoNotTouch 0
      }
    }
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_$flavour] 0] \
      -load_pins $pins -location [list [expr {$sx / [llength $far] / double($dbu)}] [expr {$sy / [llength $far] / double($dbu)}]] \
      -buffer_name slew_split_ -net_name slew_split_net_
    # the new buffer is the far loads' driver now (insert_buffer may add a
    # number to the names it is given)
    set new [[[[lindex $far 0 0] getNet] getFirstOutput] getInst]
    if {$new eq [$driver getInst]} {
      utl::error FLW 29 "insert_buffer added no buffer on $name"
    }
    $inst setDoNotTouch $held
    $dbnet setDoNotTouch $net_held
    foreach load_inst $held_loads {
      $load_inst setDoNotTouch 1
    }
    if {$held} {
      # global_connect skips a don't-touch cell, so the supplies come first
      global_connect
      $new setDoNotTouch 1
      [[$new findITerm Y] getNet] setDoNotTouch 1
    }
    lappend lines "$name: [llength $far] of [llength $loads] loads to [$new getName] ([$inst getName] [[$inst getMaster] getName])"
  }
  return $lines
}
