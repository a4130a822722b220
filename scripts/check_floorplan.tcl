# Holds a placed database and the flow settings to the floorplan and scan targets
read_db $::env(STAGE_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set problems {}

proc fail {message} {
  lappend ::problems $message
}

proc microns {value} {
  return [expr {$value / double($::units)}]
}

# Routing layers
# Signals stay on M1 to M7, so no signal pin may lie above M7.
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "the flow routes signals up to $::env(MAX_ROUTING_LAYER), not M7"
}
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Outline
# The die and core are the specification's numbers, fixed at RTL freeze.
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
if {abs($die_width - 319.68) > 0.001 || abs($die_height - 162.00) > 0.001} {
  fail [format "the die is %.3f x %.3f um, not 319.68 x 162.00 um" $die_width $die_height]
}
foreach {name value} [list CORE_WIDTH_UM [microns [$core dx]] CORE_HEIGHT_UM [microns [$core dy]]] {
  if {abs($value - $::env($name)) > 0.001} {
    fail [format "the core's %s is %.3f um, the flow's setting %s" $name $value $::env($name)]
  }
}
set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]
if {abs($core_width / $core_height - $::env(CORE_ASPECT)) > 0.01 * $::env(CORE_ASPECT)} {
  fail [format "the core is %.1f x %.1f um, not %s:1 with the long side east-west" \
    $core_width $core_height $::env(CORE_ASPECT)]
}

# Utilization
# The outline is sized for 52% and placement adds taps, port buffers and
# repair on top, so the placed figure may lie up to 10 points higher.
if {$::env(CORE_UTILIZATION) != 52} {
  fail "the flow sizes the core for $::env(CORE_UTILIZATION)%, not 52%"
}
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100 * $used / ([$core dx] * double([$core dy]))}]
if {$utilization < 51 || $utilization > 62} {
  fail [format "utilization is %.1f%%, outside 51 to 62%%" $utilization]
}

# Macros: orientation and keep-outs
set halo [expr {int($::env(MACRO_HALO_UM) * $units)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  fail "[llength $macros] macros, not 12"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name is in [$inst getOrient]; its M4 pins must stay horizontal (R0 or MY)"
  }
  set xl [expr {[$box xMin] - $halo}]
  set yl [expr {[$box yMin] - $halo}]
  set xh [expr {[$box xMax] + $halo}]
  set yh [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $xh && [$row_box xMax] > $xl && [$row_box yMin] < $yh && [$row_box yMax] > $yl} {
      fail "row [$row getName] reaches into the keep-out of $name"
    }
  }
}
# Stacked macros
# A macro's lowest pins lie 60 nm above its edge, so a macro stacked under
# another must leave MACRO_STACK_GAP_UM for their exits on M4.
set stack_gap [expr {int(round($::env(MACRO_STACK_GAP_UM) * $units))}]
foreach upper $macros {
  set box [$upper getBBox]
  foreach lower $macros {
    set other [$lower getBBox]
    if {$lower eq $upper || [$other xMin] >= [$box xMax] || [$other xMax] <= [$box xMin]} {
      continue
    }
    set gap [expr {[$box yMin] - [$other yMax]}]
    if {$gap >= 0 && $gap < $stack_gap} {
      fail [format "%s stands %.3f um above %s, less than %.2f um" [$upper getName] [microns $gap] \
        [$lower getName] $::env(MACRO_STACK_GAP_UM)]
    }
  }
}

set keep_outs {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keep_outs [$macro getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach {macro xl yl xh yh} $keep_outs {
    if {$x0 < $xh && $x1 > $xl && $y0 < $yh && $y1 > $yl} {
      fail "[$inst getName] lies in the keep-out of $macro"
    }
  }
}

# Hold channels
# The pin edge of every macro faces a channel with room for the hold buffers of
# its inputs, and of the facing macro's inputs where two pin edges share it.
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
proc hold_width {inst} {
  set master [$inst getMaster]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  return [expr {$inputs * $::env(HOLD_BUFFERS_PER_INPUT) * $::buffer_area \
    / ([$master getHeight] * $::env(HOLD_CHANNEL_FILL))}]
}
foreach inst $macros {
  set box [$inst getBBox]
  set facing_east [expr {[$inst getOrient] eq "MY"}]
  set edge [expr {$facing_east ? [$box xMax] : [$box xMin]}]
  set limit [expr {$facing_east ? [$core xMax] : [$core xMin]}]
  set needed [hold_width $inst]
  set neighbour ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    if {$facing_east && [$other_box xMin] >= $edge && [$other_box xMin] < $limit} {
      set limit [$other_box xMin]
      set neighbour $other
    }
    if {!$facing_east && [$other_box xMax] <= $edge && [$other_box xMax] > $limit} {
      set limit [$other_box xMax]
      set neighbour $other
    }
  }
  if {$neighbour ne "" && [$neighbour getOrient] ne [$inst getOrient]} {
    set needed [expr {$needed + [hold_width $neighbour]}]
  }
  set channel [expr {abs($limit - $edge) - ($neighbour ne "" ? 2 : 1) * $halo}]
  if {$channel < $needed} {
    fail [format "%s has a %.1f um pin channel, %.1f um short of its hold buffers" \
      [$inst getName] [microns $channel] [microns [expr {$needed - $channel}]]]
  }
}

# Pin sides
set band_top [expr {[$core yMin] + int($::env(SOUTH_BAND_UM) * $units)}]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set sides {
  west {channel_in_* record_in_*}
  east {channel_out_* sorted_out_* duplicate_out_*}
  north {stage_out_* bucket_in_*}
}
set heights {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side south
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set on [dict create \
    west [expr {[$box xMin] == [$die xMin]}] \
    east [expr {[$box xMax] == [$die xMax]}] \
    north [expr {[$box yMax] == [$die yMax]}] \
    south [expr {[$box yMin] == [$die yMin]}]]
  if {![dict get $on $side]} {
    fail "pin $name is not on the $side edge"
    continue
  }
  set pass_through [string match channel_* $name]
  if {$side in {west east} && $pass_through != ($y < $band_top)} {
    fail "pin $name is in the wrong part of the $side edge"
  }
  if {[string match stage_out_* $name] && $x >= $middle || [string match bucket_in_* $name] && $x < $middle} {
    fail "pin $name is in the wrong half of the north edge"
  }
  if {[regexp {^channel_(in|out)_(.*)$} $name -> direction bit]} {
    dict lappend heights $bit $y
  }
}
dict for {bit ys} $heights {
  if {[llength $ys] != 2 || [lindex $ys 0] != [lindex $ys 1]} {
    fail "pass-through bit $bit enters and leaves at different heights"
  }
}

# Scan
# Every flop is a scan flop apart from the reset synchronizers, which have an
# asynchronous set, and the shift-phase counter.
set scan_enable_port [[$block findBTerm scan_enable] getNet]
proc source_net {net} {
  if {[dict exists $::sources $net]} {
    return [dict get $::sources $net]
  }
  set start $net
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict set ::sources $start $net
  return $net
}
set sources {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    lappend scan_flops $inst
    if {[source_net [[$inst findITerm SE] getNet]] ne $scan_enable_port} {
      fail "[$inst getName] has SE off scan_enable"
    }
  } elseif {[string match DFF* $master_name] && ![string match DFFASR* $master_name]} {
    set kept 0
    foreach pattern $::env(SCAN_EXCLUDE) {
      if {[string match $pattern [$inst getName]]} {
        set kept 1
      }
    }
    if {!$kept} {
      fail "[$inst getName] is a plain flop"
    }
  }
}

# Chains, once stitched: 16, lengths within 2%
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {$net ne "NULL" && $length <= [llength $scan_flops]} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[string match SDF* $master_name] && $pin eq "SI"} {
        incr length
        set next [[[$iterm getInst] findITerm QN] getNet]
      } elseif {([string match DLL* $master_name] && $pin eq "D") ||
                ([regexp {^(BUF|INV)} $master_name] && [string match scan_* [[$iterm getInst] getName]] && [$iterm isInputSignal])} {
        # Only the lockups and the stitch's own port buffers lie on a chain;
        # other buffers on a QN net carry the function.
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    set net $next
  }
  lappend lengths $length
}
set total [tcl::mathop::+ {*}$lengths]
if {$total == 0} {
  puts "chains not stitched yet, [llength $scan_flops] scan flops"
} else {
  if {$total != [llength $scan_flops]} {
    fail "the chains hold $total of [llength $scan_flops] scan flops"
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$shortest == 0 || $longest > 1.02 * $shortest} {
    fail "chain lengths run from $shortest to $longest"
  }
}

puts [format "core %.2f x %.2f um, utilization %.1f%%, %d macros, %d scan flops, chains %s" \
  $core_width $core_height $utilization [llength $macros] [llength $scan_flops] $lengths]
if {[llength $problems]} {
  puts "FLOORPLAN CHECK FAILED"
  foreach problem [lrange $problems 0 49] {
    puts "  $problem"
  }
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
