# Libraries, database and shared procedures of the OpenROAD stages

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# The kit's Liberty puts timing groups on some output pins, and the pin
# placer reports every pin it snaps to a track.
suppress_message STA 1212
suppress_message PPL 70
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

proc read_stage {name} {
  read_db $::env(FLOW_DIR)/$name.odb
}

proc write_stage {name} {
  set path $::env(FLOW_DIR)/$name.odb
  write_db $path.tmp
  file rename -force $path.tmp $path
}

# Cell area in um2, with each plain flop at the area of its scan twin
proc scan_area {master} {
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> edge drive flavour]} {
    set master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
}

proc kit_setup {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(FLOW_DONT_USE)
}

# Constraints are read through these procedures so that a name which matches
# nothing, or an endpoint left unconstrained, stops the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set missing [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*not found.*$} $messages]
  if {[llength $missing]} {
    utl::error FLW 1 "$sdc names objects that do not exist:\n[join $missing \n]"
  }
}

proc check_constraints {sdc} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set problems [string trim [sta::redirect_string_end]]
  if {$problems ne ""} {
    utl::error FLW 2 "$sdc leaves timing unchecked:\n$problems"
  }
}

# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1, and
# a case on scan_enable holds every shift-group gate so. For the flow's own
# timing the case moves from the port to the SE pins of the scan flops, which
# keeps the mode's data paths and lets the clocks through.
proc move_scan_enable_case {} {
  set value [sta::pin_case_logic_value [sta::get_port_pin_error port [get_ports scan_enable]]]
  unset_case_analysis [get_ports scan_enable]
  if {$value ni {0 1}} {
    return
  }
  set flops [get_cells -filter "ref_name =~ SDF*" *]
  set_case_analysis $value [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
}

# Scan enable left free for the flow's repairs
# With scan_enable or the SE pins held, the shift paths have no hold check,
# and a held port would also pass no clock through the group gates. Left
# free, the flow repairs hold on the chains too. Setup of the chain links is
# no 1 GHz path: shift runs on test_clk at 2.5 ns and sign-off judges it in
# the shift mode, so the flow's func view gives the links no setup check.
# The port's own fan-out keeps its setup check, because sign-off times it
# against the port's 0.5 ns budget in func and bist.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_enable]
  set flops [get_cells -filter "ref_name =~ SDF*" *]
  if {[llength $flops]} {
    unset_case_analysis [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
    set_false_path -setup -to [get_pins -of_objects $flops -filter "lib_pin_name == SI"]
  }
}

# Every macro placed, fixed, R0 or MY, on the manufacturing grid, inside the
# core and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set problems {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
      lappend problems "$name is in [$inst getOrient], not R0 or MY"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name reaches outside the core"
    }
    foreach {other xl yl xh yh} $boxes {
      if {[$box xMin] < $xh && [$box xMax] > $xl && [$box yMin] < $yh && [$box yMax] > $yl} {
        lappend problems "$name overlaps $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  if {[llength $problems]} {
    error "illegal macros:\n[join $problems \n]"
  }
}

# Every supply pin on a supply net of its kind, and each grid whole
proc check_supplies {} {
  set block [ord::get_db_block]
  global_connect
  set problems {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
  if {[llength $problems]} {
    error "[llength $problems] unconnected supply pins:\n[join [lrange $problems 0 19] \n]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
}
