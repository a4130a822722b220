# Scan chains stitched on the placed database
read_db $::env(STITCH_INPUT_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report_dir [file join [file dirname $::env(STITCH_OUTPUT_DB)] reports]
file mkdir $report_dir

set groups 4
set chains_per_group 4
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc output_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Names as the netlist and the timer show them, without the database's
# escapes before brackets
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return "NULL"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return "NULL"
  }
  return [$driver getInst]
}

# New cells take the supply nets of their row.
set supply {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    dict set supply [$net getSigType] $net
  }
}
proc connect_supplies {inst} {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {[dict exists $::supply $kind]} {
      $iterm connect [dict get $::supply $kind]
    }
  }
}

proc create_cell {master name x y} {
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "cannot create $name, the name is taken"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  connect_supplies $inst
  return $inst
}

proc create_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "cannot create net $name, the name is taken"
  }
  return $net
}

# Shift-group gates
# The instance names follow shift_phase, whichever hierarchy divider the
# netlist used.
set group_gates {}
for {set group 0} {$group < $groups} {incr group} {
  set gate "NULL"
  foreach divider {. /} {
    set found [$block findInst "u_shift_phase${divider}u_group_gate_${group}${divider}u_cell"]
    if {$found ne "NULL"} {
      set gate $found
    }
  }
  if {$gate eq "NULL"} {
    error "group gate $group not found"
  }
  lappend group_gates $gate
}
set ring_gate "NULL"
foreach divider {. /} {
  set found [$block findInst "u_shift_phase${divider}u_ring_gate${divider}u_cell"]
  if {$found ne "NULL"} {
    set ring_gate $found
  }
}
if {$ring_gate eq "NULL"} {
  error "ring gate not found"
}
set ring_group 2
set roots [dict create $ring_gate ring]
foreach gate $group_gates {
  dict set roots $gate group
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFL* $master_name]} {
    error "[$inst getName] is a falling-edge scan flop, which the chains do not handle"
  }
  if {![string match SDFH* $master_name]} {
    continue
  }
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [$inst getName]]} {
      error "[$inst getName] is a scan flop but matches SCAN_EXCLUDE ($pattern)"
    }
  }
  lappend flops $inst
}
if {[llength $flops] < $groups * $chains_per_group} {
  error "only [llength $flops] scan flops"
}

# Clock paths
# Each flop's clock is traced up through the functional gates to a group gate
# or the ring gate. The tree is not built yet, so a buffer or inverter in a
# clock net means that this stage runs in the wrong place.
set parent {}
proc gate_above {gate} {
  if {[dict exists $::parent $gate]} {
    return [dict get $::parent $gate]
  }
  set above [driver_of [output_net $gate CLK]]
  if {$above eq "NULL" || ![string match ICG* [[$above getMaster] getName]]} {
    set what [expr {$above eq "NULL" ? "a port" : [[$above getMaster] getName]}]
    error "the clock of [$gate getName] comes from $what, not from a group gate"
  }
  dict set ::parent $gate $above
  return $above
}

set gate_of {}
set ring_flops {}
set core_flops {}
foreach flop $flops {
  set gate [driver_of [output_net $flop CLK]]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    set what [expr {$gate eq "NULL" ? "a port" : [[$gate getMaster] getName]}]
    error "the clock of [$flop getName] comes from $what, not from a clock gate"
  }
  dict set gate_of $flop $gate
  set top $gate
  while {![dict exists $roots $top]} {
    set top [gate_above $top]
  }
  if {$top eq $ring_gate} {
    lappend ring_flops $flop
  } else {
    lappend core_flops $flop
  }
}

# Bands
# Core flops are cut west to east into four bands of equal flop count. The
# ring flops shift with group 2, so they count towards its band wherever they
# lie, and the core share of band 2 is smaller by as many.
set total [llength $flops]
set keyed {}
foreach flop $core_flops {
  lassign [centre $flop] x y
  lappend keyed [list $x $y [$flop getName] $flop]
}
set keyed [lsort -index 2 $keyed]
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]
set band_of {}
set members {}
set start 0
for {set group 0} {$group < $groups} {incr group} {
  set quota [expr {($total * ($group + 1)) / $groups - ($total * $group) / $groups}]
  if {$group == $ring_group} {
    set quota [expr {$quota - [llength $ring_flops]}]
  }
  if {$quota < 0} {
    error "the ring holds more flops than a band"
  }
  set band {}
  foreach entry [lrange $keyed $start [expr {$start + $quota - 1}]] {
    set flop [lindex $entry 3]
    dict set band_of $flop $group
    lappend band $flop
  }
  set edges($group) [list [lindex $keyed $start 0] [lindex $keyed [expr {$start + $quota - 1}] 0]]
  incr start $quota
  dict set members $group $band
}
foreach flop $ring_flops {
  dict set band_of $flop $ring_group
  dict lappend members $ring_group $flop
}

# Functional gates per band
# A functional gate stays in the band that holds most of its flops and is
# cloned into every other band that holds some, with the same enable and
# test enable. Gates below it are handled the same way, each clone hanging
# from its parent's copy in the same band.
set count {}
foreach flop $core_flops {
  set band [dict get $band_of $flop]
  set gate [dict get $gate_of $flop]
  while {![dict exists $roots $gate]} {
    dict incr count [list $gate $band]
    set gate [gate_above $gate]
  }
}
set home {}
dict for {key flop_count} $count {
  lassign $key gate band
  if {![dict exists $home $gate] || $flop_count > [dict get $count [list $gate [dict get $home $gate]]]
      || ($flop_count == [dict get $count [list $gate [dict get $home $gate]]] && $band < [dict get $home $gate])} {
    dict set home $gate $band
  }
}

set copy {}
set clones {}
proc gate_in_band {gate band} {
  if {[dict exists $::roots $gate]} {
    return [lindex $::group_gates $band]
  }
  if {[dict exists $::copy [list $gate $band]]} {
    return [dict get $::copy [list $gate $band]]
  }
  set above [gate_in_band [gate_above $gate] $band]
  if {[dict get $::home $gate] == $band} {
    set instance $gate
    [$gate findITerm CLK] disconnect
  } else {
    set name "[$gate getName]_band$band"
    lassign [$gate getLocation] x y
    set instance [create_cell [$gate getMaster] $name $x $y]
    foreach pin {ENA SE} {
      [$instance findITerm $pin] connect [output_net $gate $pin]
    }
    [$instance findITerm GCLK] connect [create_net "[[output_net $gate GCLK] getName]_band$band"]
    lappend ::clones $instance
  }
  [$instance findITerm CLK] connect [output_net $above GCLK]
  dict set ::copy [list $gate $band] $instance
  return $instance
}

# Clock re-hang
# Flops with no functional gate go straight onto their band's group gate.
set moved 0
foreach flop $core_flops {
  set band [dict get $band_of $flop]
  set gate [dict get $gate_of $flop]
  if {[dict exists $roots $gate]} {
    set target [lindex $group_gates $band]
  } else {
    set target [gate_in_band $gate $band]
  }
  if {$target ne $gate} {
    set clock_pin [$flop findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [output_net $target GCLK]
    incr moved
  }
  dict set gate_of $flop $target
}
# Clones take the middle of what they drive, the lowest gates first.
foreach clone [lreverse $clones] {
  set xs {}
  set ys {}
  foreach iterm [[output_net $clone GCLK] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    $clone setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
}

# Chain order
# A band is cut south to north into four stripes of equal count, one chain
# each. Inside a stripe the flops are grouped by the clock net they hang on,
# so that a lockup is needed only where one group ends. The groups follow
# each other west to east, and each is walked in a serpentine over strips of
# about sqrt(3 A / n), which is the best strip height for n flops spread
# over an area A. Of the four ways to start a serpentine, the one that
# begins nearest the end of the group before is taken.
proc serpentine {entries from_x from_y} {
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set area [expr {([tcl::mathfunc::max {*}$xs] - $x_low + 1.0) * ([tcl::mathfunc::max {*}$ys] - $y_low + 1.0)}]
  set height [expr {max(1, int(sqrt(3.0 * $area / [llength $entries])))}]
  set strips {}
  foreach entry $entries {
    dict lappend strips [expr {([lindex $entry 1] - $y_low) / $height}] $entry
  }
  set best {}
  foreach upward {1 0} {
    foreach eastward {1 0} {
      set order [lsort -integer [dict keys $strips]]
      if {!$upward} {
        set order [lreverse $order]
      }
      set walk {}
      set direction $eastward
      foreach strip $order {
        set row [lsort -integer -index 0 [dict get $strips $strip]]
        if {!$direction} {
          set row [lreverse $row]
        }
        lappend walk {*}$row
        set direction [expr {!$direction}]
      }
      lassign [lindex $walk 0] x y
      set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $walk]
      }
    }
  }
  return [lindex $best 1]
}

set chains {}
set scan_wire 0
for {set group 0} {$group < $groups} {incr group} {
  set keyed {}
  foreach flop [dict get $members $group] {
    lassign [centre $flop] x y
    lappend keyed [list $x $y [$flop getName] $flop]
  }
  set keyed [lsort -index 2 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set size [llength $keyed]
  for {set stripe 0} {$stripe < $chains_per_group} {incr stripe} {
    set first [expr {($size * $stripe) / $chains_per_group}]
    set last [expr {($size * ($stripe + 1)) / $chains_per_group - 1}]
    set segments {}
    foreach entry [lrange $keyed $first $last] {
      set clock [output_net [lindex $entry 3] CLK]
      dict lappend segments [$clock getName] $entry
    }
    set ordered {}
    dict for {clock entries} $segments {
      set xs [lmap entry $entries {lindex $entry 0}]
      lappend ordered [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $clock $entries]
    }
    set chain {}
    set at_x [tcl::mathfunc::min {*}[lmap entry [lrange $keyed $first $last] {lindex $entry 0}]]
    set at_y [lindex $keyed $first 1]
    foreach segment [lsort -integer -index 0 [lsort -index 1 $ordered]] {
      foreach entry [serpentine [lindex $segment 2] $at_x $at_y] {
        lassign $entry x y
        set scan_wire [expr {$scan_wire + abs($x - $at_x) + abs($y - $at_y)}]
        set at_x $x
        set at_y $y
        lappend chain [lindex $entry 3]
      }
    }

    # The first stage of a synchronizer can go metastable, so it never ends a
    # chain. The nearest earlier flop on the same clock takes its place.
    if {[string match *first_stage* [[lindex $chain end] getName]]} {
      set end [lindex $chain end]
      for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
        set other [lindex $chain $i]
        if {![string match *first_stage* [$other getName]]
            && [output_net $other CLK] eq [output_net $end CLK]} {
          break
        }
      }
      if {$i < 0} {
        set i [expr {[llength $chain] - 2}]
      }
      lset chain end [lindex $chain $i]
      lset chain $i $end
    }

    # Nor may a lockup latch follow it, because sign-off counts the latch's D
    # pin as a second load on the first stage. Such a stage moves ahead of
    # the nearest flop of the chain on its own clock net.
    for {set i 0} {$i < [llength $chain] - 1} {incr i} {
      set flop [lindex $chain $i]
      set clock [output_net $flop CLK]
      if {![string match *first_stage* [$flop getName]]
          || [output_net [lindex $chain [expr {$i + 1}]] CLK] eq $clock} {
        continue
      }
      set best -1
      for {set k 0} {$k < [llength $chain]} {incr k} {
        set other [lindex $chain $k]
        if {$k != $i && ![string match *first_stage* [$other getName]]
            && [output_net $other CLK] eq $clock
            && ($best < 0 || abs($k - $i) < abs($best - $i))} {
          set best $k
        }
      }
      if {$best < 0} {
        utl::warn FLW 11 "[$flop getName] has no flop on its clock net in its chain"
        continue
      }
      set chain [lreplace $chain $i $i]
      if {$best > $i} {
        incr best -1
      }
      set chain [linsert $chain $best $flop]
    }
    lappend chains $chain
  }
}

# Scan inputs
# Each scan_in gets its own input buffer, unless placement already put one in.
set heads {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    error "port scan_in\[$chain\] not found"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [create_net "scan_in\[$chain\]"]
    $port connect $net
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    lappend heads [output_net [[lindex $loads 0] getInst] Y]
    continue
  }
  if {[llength $loads]} {
    error "scan_in\[$chain\] already drives [llength $loads] pins"
  }
  set box [$port getBBox]
  set buffer [create_cell $buffer_master "scan_in_buffer_$chain" [$box xMin] [$box yMin]]
  [$buffer findITerm A] connect $net
  set head [create_net "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $head
  lappend heads $head
}

# Stitching
# SDFH has only QN, so each flop inverts and a chain's parity is its length
# modulo two. A DLLx1 lockup sits wherever the clock net changes along a
# chain. It is clocked by the flop before it and opens while that clock is
# low, so it holds the old bit through the rising edge that the next clock
# tree may see later.
set scan_in_tie [$block findInst scan_in_tie]
set lockups {}
set tails {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set net [lindex $heads $chain]
  set previous "NULL"
  set count 0
  foreach flop [lindex $chains $chain] {
    set clock [output_net $flop CLK]
    if {$previous ne "NULL" && $clock ne [output_net $previous CLK]} {
      set name "scan_lockup_${chain}_$count"
      lassign [centre $previous] x y
      set latch [create_cell $lockup_master $name $x $y]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [output_net $previous CLK]
      set net [create_net "${name}_q"]
      [$latch findITerm Q] connect $net
      dict lappend lockups $chain [list [$previous getName] $name]
      incr count
    }
    set scan_pin [$flop findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $net
    set net [output_net $flop QN]
    if {$net eq "NULL"} {
      set net [create_net "scan_[plain [$flop getName]]_qn"]
      [$flop findITerm QN] connect $net
    }
    set previous $flop
  }
  lappend tails $net
}

# Scan outputs
# scan_out is tied low in the RTL. The port leaves its tie net and gets a
# buffer from the last flop, or placement's output buffer is moved over.
set old_ties [expr {$scan_in_tie eq "NULL" ? {} : [list $scan_in_tie]}]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "port scan_out\[$chain\] not found"
  }
  set net [$port getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]
      && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} {
    set input [$driver findITerm A]
    set tie [driver_of [$input getNet]]
    if {$tie ne "NULL" && [string match TIELO* [[$tie getMaster] getName]] && $tie ni $old_ties} {
      lappend old_ties $tie
    }
    $input disconnect
    $input connect [lindex $tails $chain]
    continue
  }
  if {$driver ne "NULL" && [string match TIELO* [[$driver getMaster] getName]] && $driver ni $old_ties} {
    lappend old_ties $driver
  }
  $port disconnect
  set box [$port getBBox]
  set buffer [create_cell $buffer_master "scan_out_buffer_$chain" [$box xMin] [$box yMin]]
  [$buffer findITerm A] connect [lindex $tails $chain]
  set out [create_net "scan_out_buffered_$chain"]
  [$buffer findITerm Y] connect $out
  $port connect $out
}

# Ties of the old scan ports go once nothing else hangs on them.
foreach tie $old_ties {
  set net [output_net $tie L]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Synthesis named the shared tie-low net after scan_out[0], and it still
# feeds other pins. A net named like a port that it no longer reaches would
# be read back from a netlist as that port, so it is renamed.
foreach port [$block getBTerms] {
  set namesake [$block findNet [$port getName]]
  if {$namesake ne "NULL" && $namesake ne [$port getNet]} {
    set name "[regsub -all {[][]} [$port getName] _]tie"
    $namesake rename $name
    utl::report "net [$port getName] renamed $name, it no longer reaches its port"
  }
}

# Every scan input must hang on a chain by now.
set stray [$block findNet scan_in_tie_low]
if {$stray ne "NULL"} {
  error "[llength [$stray getITerms]] scan inputs are still tied low"
}

# Checks
# Every scan flop sits in exactly one chain, every chain on one group's
# clocks, and the lengths are within 2% of each other.
set seen {}
set lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set group [expr {$chain / $chains_per_group}]
  foreach flop [lindex $chains $chain] {
    if {[dict exists $seen $flop]} {
      error "[$flop getName] is in two chains"
    }
    dict set seen $flop $chain
    set gate [driver_of [output_net $flop CLK]]
    while {![dict exists $roots $gate]} {
      set gate [driver_of [output_net $gate CLK]]
    }
    if {$gate ne [lindex $group_gates $group] && !($gate eq $ring_gate && $group == $ring_group)} {
      error "[$flop getName] in chain $chain is clocked through [$gate getName]"
    }
  }
  lappend lengths [llength [lindex $chains $chain]]
}
if {[dict size $seen] != $total} {
  error "the chains hold [dict size $seen] of $total scan flops"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.02 * $shortest} {
  error "chain lengths run from $shortest to $longest"
}

# Legalization
detailed_placement
check_placement -verbose

# Chain report and description
proc quoted {text} {
  return "\"[string map {\" \\\"} [plain $text]]\""
}
set text [open $report_dir/scan_chains.txt w]
set json [open $report_dir/scan_chains.json w]
puts $text [format "%d scan flops, %d ring flops in group %d, %d clock pins moved, %d gate clones" \
  $total [llength $ring_flops] $ring_group $moved [llength $clones]]
for {set group 0} {$group < $groups} {incr group} {
  lassign $edges($group) west east
  puts $text [format "group %d: %d flops, core flops from x = %.2f to %.2f um" $group \
    [llength [dict get $members $group]] [expr {$west / double($units)}] [expr {$east / double($units)}]]
}
puts $text [format "chain lengths %d to %d (spread %.2f%%)" $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}]]
puts $text [format "scan wiring about %.0f um from flop to flop, %.2f um a flop" \
  [expr {$scan_wire / double($units)}] [expr {$scan_wire / double($units) / $total}]]
puts $text ""
puts $text [format "%-5s %-5s %-6s %-7s %-9s %s" chain group length lockups inverting "first flop / last flop"]
puts $json "{"
puts $json "  \"groups\": $groups,"
puts $json "  \"ring_group\": $ring_group,"
puts $json "  \"chains\": \["
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops_in_chain [lindex $chains $chain]
  set length [llength $flops_in_chain]
  set inverting [expr {$length % 2}]
  set chain_lockups [expr {[dict exists $lockups $chain] ? [dict get $lockups $chain] : {}}]
  set first [plain [[lindex $flops_in_chain 0] getName]]
  set last [plain [[lindex $flops_in_chain end] getName]]
  puts $text [format "%-5d %-5d %-6d %-7d %-9s %s" $chain [expr {$chain / $chains_per_group}] $length \
    [llength $chain_lockups] [expr {$inverting ? "yes" : "no"}] $first]
  puts $text [format "%35s %s" "" $last]
  puts $json "    {"
  puts $json "      \"chain\": $chain,"
  puts $json "      \"group\": [expr {$chain / $chains_per_group}],"
  puts $json "      \"scan_in\": [quoted "scan_in\[$chain\]"],"
  puts $json "      \"scan_out\": [quoted "scan_out\[$chain\]"],"
  puts $json "      \"length\": $length,"
  puts $json "      \"inverting\": [expr {$inverting ? "true" : "false"}],"
  puts $json "      \"lockups\": \[[join [lmap pair $chain_lockups {format {{"after": %s, "latch": %s}} [quoted [lindex $pair 0]] [quoted [lindex $pair 1]]}] {, }]\],"
  puts $json "      \"flops\": \[[join [lmap flop $flops_in_chain {quoted [$flop getName]}] {, }]\]"
  puts $json "    }[expr {$chain < [llength $chains] - 1 ? "," : ""}]"
}
puts $json "  \]"
puts $json "}"
close $json
close $text
utl::report "[llength $chains] chains of $shortest to $longest flops, [llength [join [dict values $lockups]]] lockups, [llength $clones] gate clones"

write_db $::env(STITCH_OUTPUT_DB).tmp
file rename -force $::env(STITCH_OUTPUT_DB).tmp $::env(STITCH_OUTPUT_DB)
