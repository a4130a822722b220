# scan_enable distribution, one buffer tree a shift group
# Sourced by flow/clock.tcl before the clock tree, with the stitched chains
# placed. Placement's repair left a buffer tree of its own on the net, with
# no regard to the bands, so it is taken out first.
package require json

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set root_net [[$block findBTerm scan_enable] getNet]
set port_buffer [[lindex [$root_net getITerms] 0] getInst]
if {[llength [$root_net getITerms]] != 1 || ![string match BUF* [[$port_buffer getMaster] getName]]} {
  error "scan_enable does not end on its port buffer"
}
$port_buffer swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set trunk [[$port_buffer findITerm Y] getNet]

# Loads behind placement's buffers
set loads {}
set old_buffers {}
set pending [list $trunk]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend loads $iterm
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach iterm $loads {
  $iterm disconnect
}

# Shift group of each scan flop, from the stitched chains
set chains [json::json2dict [read [open $flow_dir/reports/scan_chains.json]]]
set group_of {}
foreach chain [dict get $chains chains] {
  foreach flop [dict get $chain flops] {
    dict set group_of $flop [dict get $chain group]
  }
}
set groups {}
foreach iterm $loads {
  set inst [$iterm getInst]
  set name [string map {"\\" ""} [$inst getName]]
  if {[[$iterm getMTerm] getName] eq "SE" && [dict exists $group_of $name]} {
    dict lappend groups group[dict get $group_of $name] $iterm
  } else {
    dict lappend groups logic $iterm
  }
}

# Recursive bisection
# A set of pins is cut in two along its longer side until each part fits one
# buffer, and each level's buffers are cut the same way, so every branch of a
# group has the same depth within one level.
set leaf_fanout 24
set upper_fanout 8
set leaf_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set upper_cell [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc bisect {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
  set parts [expr {int(ceil([llength $items] / double($size)))}]
  set half [expr {int(ceil($parts / 2.0)) * [llength $items] / $parts}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}

set made 0
proc drive {block cell name items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  set x [expr {$sum_x / [llength $items]}]
  set y [expr {$sum_y / [llength $items]}]
  set buffer [odb::dbInst_create $block $cell $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $net
  foreach item $items {
    [lindex $item 0] connect $net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  incr ::made
  return [list [$buffer findITerm A] $x $y]
}

set roots {}
dict for {group iterms} $groups {
  set items {}
  foreach iterm $iterms {
    lappend items [list $iterm {*}[pin_location $iterm]]
  }
  set level 0
  set size $leaf_fanout
  set cell $leaf_cell
  while {[llength $items] > 1} {
    set drivers {}
    set index 0
    foreach part [bisect $items $size] {
      lappend drivers [drive $block $cell scan_enable_${group}_${level}_$index $part]
      incr index
    }
    set items $drivers
    incr level
    set size $upper_fanout
    set cell $upper_cell
  }
  lappend roots [lindex $items 0 0]
  utl::report "scan_enable $group: [llength $iterms] pins, $level levels"
}
foreach input $roots {
  $input connect $trunk
}

# Kept from repair
# The tree is sized for test_clk's 2.5 ns, so the flow's repairs leave it be.
# global_connect skips a don't-touch cell, so the supplies come first.
global_connect
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
$port_buffer setDoNotTouch 1
$trunk setDoNotTouch 1
utl::report "scan_enable tree: $made buffers replace [llength $old_buffers], [llength $loads] loads"
