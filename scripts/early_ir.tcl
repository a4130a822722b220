# Early static IR estimate on a floorplan database with assumed loads

set odb_file $::env(IR_ODB)
set bumps_file $::env(IR_BUMPS)
set out $::env(IR_OUT)
file mkdir $out

read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

# Sheet and cut resistance
# The platform gives RC per um at minimum width, which is converted to ohms a
# square. M8 and M9 have no figure in the platform, so they take M7's 0.401
# ohm/sq, a little above the extraction rules' 0.34 and 0.36 ohm/sq.
set rc_file [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
foreach {- kind name value} [regexp -all -inline -line {set_layer_rc -(layer|via) (\w+) -resistance ([\d.Ee+-]+)} $rc_text] {
  set layer [$tech findLayer $name]
  if {$kind eq "layer"} {
    $layer setResistance [expr {$value * 1000.0 * [$layer getWidth] / $micron}]
  } else {
    $layer setResistance [expr {$value * 1000.0}]
  }
}
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance 0.401
}

# Feed points
set bumps_stream [open $bumps_file]
set net_name ""
foreach line [split [read $bumps_stream] \n] {
  if {[regexp {^sources\.(\w+)} $line - found]} {
    set net_name $found
    dict set sources $net_name {}
  } elseif {[regexp {\["(\w+)", ([\d.]+), ([\d.]+)\]} $line - layer x y]} {
    dict lappend sources $net_name [list $layer $x $y]
  }
}
close $bumps_stream

# Load cells
# One load cell per 4.32 um of every row stands for the spread cell power.
set load_master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
set load_step 4.32
set loads {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [expr {([$box yMax] - [$box yMin]) / double($micron)}]
  for {set x [expr {[$box xMin] + round(0.5 * $load_step * $micron)}]} {$x + [$load_master getWidth] <= [$box xMax]} \
    {incr x [expr {round($load_step * $micron)}]} {
    set inst [odb::dbInst_create $block $load_master load_[llength $loads]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
    lappend loads $inst
  }
}
global_connect
set row_area [expr {[llength $loads] * $load_step * $row_height}]
puts "LOADS [llength $loads] cells over [format %.0f $row_area] um2 of rows"

set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]

# Feed each net at its points only
# pdngen made every M9 strap a pin, which would feed the grid everywhere.
proc feed {block tech net_name points} {
  set net [$block findNet $net_name]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net $net_name]
  }
  set pin [odb::dbBPin_create $port]
  set micron [$block getDbUnitsPerMicron]
  set half [expr {round(0.8 * $micron)}]
  foreach point $points {
    lassign $point layer x y
    set x [expr {round($x * $micron)}]
    set y [expr {round($y * $micron)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
}
dict for {net_name points} $sources {
  feed $block $tech $net_name $points
}

set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Loads
# The functional cell power is 3 W/mm2 over the whole core, spread over the
# rows. The shift figure comes in as mW. Each macro is given in W.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $micron / $micron}]
set cell_power [dict create func [expr {3.0e-6 * $core_area}] shift [expr {1e-3 * $::env(IR_SHIFT_MW)}]]
set macro_power [dict create \
  func {fakeram_256x128 7e-3 fakeram7_64x256 6e-3 fakeregfile_128x64 4e-3} \
  shift {fakeram_256x128 0 fakeram7_64x256 0 fakeregfile_128x64 0}]

# Design budget at the peak load, below the specification's 2.4%
set budget_pct 2.0
set over {}

set summary [open $out/summary.txt w]
foreach load {func shift} {
  set per_cell [expr {[dict get $cell_power $load] / [llength $loads]}]
  foreach inst $loads {
    psm::set_inst_power $inst [sta::cmd_scene] $per_cell
  }
  set total_macro 0.0
  foreach inst $macros {
    set watts [dict get [dict get $macro_power $load] [[$inst getMaster] getName]]
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set total_macro [expr {$total_macro + $watts}]
  }
  set total_cells [expr {$per_cell * [llength $loads]}]
  puts $summary [format "LOAD %s cells %.2f mW macros %.2f mW current %.1f mA" $load \
    [expr {1e3 * $total_cells}] [expr {1e3 * $total_macro}] [expr {1e3 * ($total_cells + $total_macro) / $supply}]]

  foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -voltage_file $out/$load.$net_name.voltage.csv
    set voltages [open $out/$load.$net_name.voltage.csv]
    gets $voltages
    set worst 0.0
    set where ""
    while {[gets $voltages line] >= 0} {
      lassign [split $line ,] instance - - x y voltage
      if {[string match PHY_* $instance] || [string match TAP_* $instance]} {
        continue
      }
      set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
      if {$drop > $worst} {
        set worst $drop
        set where "$instance ($x, $y)"
      }
    }
    close $voltages
    if {$where eq ""} {
      error "no load voltage for $net_name in $out/$load.$net_name.voltage.csv"
    }
    set pct [expr {100.0 * $worst / $supply}]
    puts $summary [format "DROP %s %s %.2f mV %.2f %% at %s" $load $net_name [expr {1e3 * $worst}] $pct $where]
    if {$pct > $budget_pct} {
      lappend over "$load $net_name"
    }
  }
}

if {[llength $over] > 0} {
  puts $summary "OVER BUDGET ($budget_pct %): [join $over {, }]"
} else {
  puts $summary "WITHIN BUDGET ($budget_pct %)"
}
close $summary
puts [exec cat $out/summary.txt]
if {[llength $over] > 0} {
  exit 1
}
