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
# A case on scan_enable or test_mode is moved off the clock gates as soon as
# the SDC sets it (open_clock_gates), because the SDC goes on to measure the
# mean register arrival, which a stopped gate would leave out.
proc read_constraints {sdc} {
  rename ::set_case_analysis ::sdc_set_case_analysis
  proc ::set_case_analysis {value objects} {
    ::sdc_set_case_analysis $value $objects
    foreach object $objects {
      if {[get_full_name $object] in {scan_enable test_mode}} {
        open_clock_gates
        break
      }
    }
  }
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message options]
  set messages [utl::teeStringEnd]
  rename ::set_case_analysis {}
  rename ::sdc_set_case_analysis ::set_case_analysis
  if {$failed} {
    return -options $options $message
  }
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

# Clock gates open for the flow's timing
# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1
# (runs/scan_enable_case.rst), so the registers behind it go untimed in the
# flow, while sign-off times them. A case on scan_enable holds the
# shift-group gates' ENA at 1 in func and bist, and test_mode holds every
# functional gate's SE at 1 in shift and capture. The flow's sessions drop
# both cases at the port, as soon as the SDC sets them and before it measures
# the mean register arrival. A case on a load pin did not hold the pin here,
# so nothing is moved, and the flow times both ports' fan-out in both states.
# func and bist give scan_enable no delay. Static there, it is given an
# arrival 500 ps ahead of the mean register arrival for setup, so that its
# fan-out never binds, and at the mean for hold.
proc open_clock_gates {} {
  foreach port {scan_enable test_mode} {
    set value [sta::pin_case_logic_value [sta::get_port_pin_error port [get_ports $port]]]
    if {$value ni {0 1} || ($port eq "test_mode" && $value == 0)} {
      continue
    }
    unset_case_analysis [get_ports $port]
    if {$port eq "scan_enable" && $value == 0} {
      set mean [at_mean_arrival [get_name [lindex [all_clocks] 0]]]
      set_input_delay {*}$mean -max -500 [get_ports scan_enable]
      set_input_delay {*}$mean -min 0 [get_ports scan_enable]
    }
  }
}

# Routing layers
# Signals stay on M2 to M7, since M8 and M9 carry only power. Clock nets are
# kept on M4 to M7, close to the M5 that the tree was estimated on, which
# leaves room for the double-spaced root nets of the tree.
proc routing_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
  # Capacity that global route keeps free on each layer (GRT_ADJUST in
  # flow/config.mk, pairs of layer and fraction)
  foreach {layer adjustment} $::env(GRT_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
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
