# Placement: pass-through columns, global placement, repair, legalization
source flow/setup.tcl
read_stage 2_scan
kit_setup
read_constraints $::env(FLOW_SDC)

check_constraints $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The flop behind a net, through buffers and inverters
proc flop_behind {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    set net $next
  }
  return "NULL"
}

# Pass-through columns
# The two register stages of each bit go into the south band at one third and
# two thirds of the width, in the row level with the bit's pins, so that the
# 528 wires run straight and each stage has a third of the span to cover.
set band_top [expr {[$core yMin] + int($::env(SOUTH_BAND_UM) * $units)}]

# Rows cut around the macros come in several pieces, so rows go by height.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$core yMin] && [$box yMax] <= $band_top} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -unique -index 0 $rows]

set stages {{} {}}
foreach bterm [$block getBTerms] {
  if {![string match channel_in_* [$bterm getName]]} {
    continue
  }
  set first [flop_behind [$bterm getNet]]
  set second "NULL"
  if {$first ne "NULL"} {
    set second [flop_behind [[$first findITerm QN] getNet]]
  }
  if {$second eq "NULL"} {
    error "[$bterm getName] does not reach two register stages"
  }
  set pin_y [[$bterm getBBox] yMin]
  lset stages 0 end+1 [list $pin_y $first]
  lset stages 1 end+1 [list $pin_y $second]
}

set bits [llength [lindex $stages 0]]
set per_row [expr {int(ceil(double($bits) / [llength $rows]))}]
set site_width [[[lindex [lindex $rows 0] 1] getSite] getWidth]
set fixed_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [$box yMin] < $band_top} {
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax]]
  }
}

foreach column $::env(CHANNEL_COLUMNS) flops $stages {
  set flops [lsort -integer -index 0 $flops]
  set flop_width [[[lindex [lindex $flops 0] 1] getMaster] getWidth]
  set centre [expr {[$core xMin] + int($column * ([$core xMax] - [$core xMin]))}]
  set left [expr {$centre - $per_row * $flop_width / 2}]
  for {set i 0} {$i < $bits} {incr i} {
    lassign [lindex $rows [expr {$i / $per_row}]] y row
    if {$i % $per_row == 0} {
      set origin [lindex [$row getOrigin] 0]
      set x [expr {$origin + ($left - $origin) / $site_width * $site_width}]
    }
    set inst [lindex [lindex $flops $i] 1]
    set width [[$inst getMaster] getWidth]

    # Step past taps and endcaps in the row
    set moved 1
    while {$moved} {
      set moved 0
      foreach box $fixed_boxes {
        lassign $box box_left box_bottom box_right
        if {$box_bottom == $y && $x < $box_right && $x + $width > $box_left} {
          set x [expr {$origin + ($box_right - $origin + $site_width - 1) / $site_width * $site_width}]
          set moved 1
        }
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width}]
  }
}
utl::report "pass-through: $bits bits, two columns of $per_row flops a row"

# Port buffers
# They go in ahead of global placement, because a buffer left at a north pin
# lies over a macro, too far from any row for the legalizer.
# buffer_ports skips inputs under case analysis, so those get their buffer here.
buffer_ports -inputs -outputs
foreach port {test_mode scan_enable} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$block findBTerm $port] getNet] getName] \
    -buffer_name ${port}_input -net_name ${port}_buffered
}

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Electrical repair
# The SI tie of the unstitched chains is a different cell, so it keeps its one
# instance and goes when the chains are stitched.
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
foreach flops $stages {
  foreach entry $flops {
    [lindex $entry 1] setPlacementStatus PLACED
  }
}
check_supplies

# Figures
set counts {cells 0 flops 0 LVT 0 RVT 0 SLVT 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
    continue
  }
  dict incr counts cells
  if {[$master isSequential]} {
    dict incr counts flops
  }
  switch -glob [$master getName] {
    *_ASAP7_75t_L {dict incr counts LVT}
    *_ASAP7_75t_R {dict incr counts RVT}
    *_ASAP7_75t_SL {dict incr counts SLVT}
  }
}
estimate_parasitics -placement
set report [open $flow_dir/reports/3_place.txt w]
dict for {name count} $counts {
  puts $report "$name $count"
}
puts $report [format "SLVT_pct %.1f" [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
sta::redirect_string_begin
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
set figures [sta::redirect_string_end]
puts $report $figures
close $report
utl::report $figures
write_stage 3_place
