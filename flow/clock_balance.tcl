# Branch balance of the core tree, sourced by flow/clock_tree.tcl
# The tree builder balances each gated net on its own and levels the gated
# branches only coarsely, with chains of delay buffers above the gates. Its
# branches ended up 35 ps before and 50 ps after the mean at SS. We measure
# every branch at both corners and move it as a whole: an early branch gets
# tree buffers in front of its input, and a late one skips a buffer of a
# delay chain above it or, for a whole late subtree, takes its input one
# level higher up. The functional gates are moved first, then the gates
# below them, the subtrees, and last the leaf buffers and the macro clock
# buffers.

set balance_master [[ord::get_db] findMaster $clock_buffer]
set balance_count 0

# A branch within half a buffer stage of the target is left alone. One tree
# buffer in front of a single pin adds about 24 ps at SS and 14 ps at FF.
set balance_step 24.0
set balance_tolerance 12.0

# Late branches can seldom move, so the target lies 25 ps above the tree
# builder's mean at SS and the early branches are delayed to it. Its latest
# tenth of leaves read 27 to 51 ps over the mean.
set balance_lift 25.0

# Lockup latches are timed on the falling edge, whose arrival does not
# follow the rising one through the gates, so they do not steer the balance.
proc balance_sink {pin} {
  return [expr {![string match DLL* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]}]
}

# The clock gates above an input pin, the nearest first
proc gates_above {iterm} {
  set gates {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $inst
      set net [[$inst findITerm CLK] getNet]
    } elseif {[$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $gates
}

proc is_tree_buffer {inst} {
  return [expr {[[$inst getMaster] getName] eq [$::balance_master getName]}]
}

# Rising arrival in ps at a pin of an instance, {slow fast}
proc pin_arrival {inst pin_name} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == $pin_name"]
  # The property brings the arrivals up to date after the last edit.
  get_property $pin arrival_max_rise
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]
  return [list [expr {1e12 * [dict get $arrival slow]}] [expr {1e12 * [dict get $arrival fast]}]]
}

# Offsets of the branches at one level from the target, {input_iterm
# {slow_ps fast_ps}}. The target is the mean of all core_clk registers as
# the tree builder left it, plus the lift, and it stays fixed. With the
# running mean each round found new early branches and the mean crept up.
# Levels 1 to 3 are the gates at that depth, counted from the root, level 4
# every tree buffer above the leaves, level 0 the buffers that drive
# registers or a macro clock pin, and level -1 the latches and port
# registers.
proc branch_offsets {level} {
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set sums {}
  set count 0
  set total_slow 0.0
  set total_fast 0.0
  dict for {pin corners} $pins {
    set slow [expr {1e12 * [dict get $corners slow]}]
    set fast [expr {1e12 * [dict get $corners fast]}]
    set total_slow [expr {$total_slow + $slow}]
    set total_fast [expr {$total_fast + $fast}]
    incr count
    set iterm [sta::sta_to_db_pin $pin]
    if {$level < 0} {
      if {![balance_sink $pin] || [dict exists $::on_ports [[$iterm getInst] getName]]} {
        dict lappend sums $iterm [list $slow $fast]
      }
      continue
    }
    if {![balance_sink $pin]} {
      continue
    }
    if {$level == 4} {
      # every tree buffer between the leaf and the nearest gate
      set driver [[$iterm getNet] getFirstOutput]
      set depth 0
      while {$driver ne "NULL" && [is_tree_buffer [$driver getInst]]} {
        set input [[$driver getInst] findITerm A]
        if {$depth > 0} {
          dict lappend sums $input [list $slow $fast]
        }
        incr depth
        set driver [[$input getNet] getFirstOutput]
      }
      continue
    }
    if {$level == 0} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
        continue
      }
      set input [[$driver getInst] findITerm A]
    } else {
      set gates [lreverse [gates_above $iterm]]
      if {[llength $gates] < $level} {
        continue
      }
      set input [[lindex $gates [expr {$level - 1}]] findITerm CLK]
    }
    dict lappend sums $input [list $slow $fast]
  }
  if {![info exists ::balance_target]} {
    set ratio [expr {$total_slow / $total_fast}]
    set ::balance_target [list [expr {$total_slow / $count + $::balance_lift}] \
                            [expr {$total_fast / $count + $::balance_lift / $ratio}]]
  }
  lassign $::balance_target mean_slow mean_fast

  if {$level == 0} {
    foreach inst [$::block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
          continue
        }
        set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]
        dict lappend sums [[$driver getInst] findITerm A] \
          [list [expr {1e12 * [dict get $arrival slow]}] [expr {1e12 * [dict get $arrival fast]}]]
      }
    }
  }

  set offsets {}
  dict for {input times} $sums {
    set slow 0.0
    set fast 0.0
    foreach time $times {
      lassign $time one two
      set slow [expr {$slow + $one}]
      set fast [expr {$fast + $two}]
    }
    set size [llength $times]
    dict set offsets $input [list [expr {$slow / $size - $mean_slow}] [expr {$fast / $size - $mean_fast}]]
  }
  set ::balance_ratio [expr {$mean_slow / $mean_fast}]
  return $offsets
}

# One offset on the SS scale from both corners, so that a branch is judged
# at SS and FF alike.
proc combined {offset} {
  lassign $offset slow fast
  return [expr {($slow + $fast * $::balance_ratio) / 2}]
}

# Tree buffers in front of an input pin, each placed on the pin's instance
# for detailed placement to legalize.
proc add_stages {iterm count} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    incr ::balance_count
    set buffer [odb::dbInst_create $::block $::balance_master clkbuf_balance_$::balance_count]
    set net [odb::dbNet_create $::block clknet_balance_$::balance_count]
    $net setSigType CLOCK
    set above [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm A] connect $above
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# Moves an input pin one level up, past the tree buffer that drives its
# net, where that brings it nearer the target. The buffer is removed once it
# drives nothing. A gate or a tree buffer only skips a buffer of a delay
# chain, which drives nothing else, because every pin hung onto a shared net
# higher up slowed all the other sinks of that net: one trial that let 180
# leaf buffers and 560 registers climb moved the mean 35 ps later. A latch
# may climb onto a net of at most 8 pins within 30 um. With fanout 0 the
# net above may have any number of pins.
proc climb {iterm offset fanout reach} {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
    return 0
  }
  set buffer [$driver getInst]
  if {$fanout == 0 && [llength [$net getITerms]] > 2} {
    return 0
  }
  set above [[$buffer findITerm A] getNet]
  set source [$above getFirstOutput]
  if {$source eq "NULL" || ($fanout > 0 && [llength [$above getITerms]] > $fanout)} {
    return 0
  }
  lassign [$iterm getAvgXY] found x y
  lassign [$source getAvgXY] found source_x source_y
  if {abs($x - $source_x) + abs($y - $source_y) > $reach * $::units} {
    return 0
  }
  set saving [expr {[combined [pin_arrival [$iterm getInst] [[$iterm getMTerm] getName]]] -
                    [combined [pin_arrival $buffer A]]}]
  if {abs($offset - $saving) > abs($offset) - 3.0} {
    return 0
  }
  $iterm disconnect
  $iterm connect $above
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  return 1
}

# Every branch at one level moved towards the target: early ones by whole
# buffer stages, late ones by one level. Port registers have a tolerance of
# their own in the register pass.
proc balance_level {level tolerance {port_tolerance ""}} {
  set early 0
  set late 0
  set offsets [branch_offsets $level]
  dict for {iterm offset} $offsets {
    set limit $tolerance
    if {$port_tolerance ne "" && [dict exists $::on_ports [[$iterm getInst] getName]]} {
      set limit $port_tolerance
    }
    set shift [combined $offset]
    if {$shift < -$limit} {
      add_stages $iterm [expr {max(1, round(-$shift / $::balance_step))}]
      incr early
    } elseif {$shift > $limit && $shift > $::balance_step / 2} {
      if {$level < 0} {
        incr late [climb $iterm $shift 8 30]
      } else {
        incr late [climb $iterm $shift 0 1000]
      }
    }
  }
  estimate_parasitics -placement
  utl::report "clock balance level $level: [dict size $offsets] branches, $early delayed, $late moved up"
}

# Long leaf nets split
# Below about 150 registers the tree builder clusters no sinks, so such a
# gated net ends in leaf buffers that each drive a dozen flops over up to
# 40 um, with clock slews up to 75 ps at SS. A leaf whose slowest pin is
# over 45 ps gets a sibling buffer for the far half of its flops. The
# sibling stands beside the leaf buffer, so that both halves keep the same
# arrival. A second pass splits the halves that are still over, since a few
# leaves read 56 ps after one.
set split 0
foreach pass {1 2} {
  set slow_leaves {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    if {[get_property $pin slew_max_rise] > 45.0} {
      set iterm [sta::sta_to_db_pin $pin]
      dict set slow_leaves [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  dict for {name net} $slow_leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      continue
    }
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
        lappend xs $x
        lappend ys $y
      }
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set sinks [lsort -real -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set first [lrange $sinks 0 [expr {$half - 1}]]
    set second [lrange $sinks $half end]
    # The half farther from the driver moves.
    set far [expr {abs([lindex $first 0 $axis] - ($axis == 1 ? $driver_x : $driver_y)) >
                   abs([lindex $second end $axis] - ($axis == 1 ? $driver_x : $driver_y)) ? $first : $second}]
    incr split
    set buffer [odb::dbInst_create $block $balance_master clkbuf_split_$split]
    set leaf [odb::dbNet_create $block clknet_split_$split]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
    [$buffer findITerm Y] connect $leaf
    foreach sink $far {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
  }
  estimate_parasitics -placement
}
utl::report "$split long leaf nets split"

# Late subtrees
# The tree builder left whole subtrees of one gated net late, such as the
# north-west quarter of the sort engine, whose 11 leaves read 29 to 38 ps
# after the mean. Such a subtree climbs one level at its highest late
# buffer, which adds a single pin to the net above.
proc climb_subtrees {tolerance} {
  set moved 0
  set offsets [branch_offsets 4]
  dict for {iterm offset} $offsets {
    set shift [combined $offset]
    if {$shift <= $tolerance} {
      continue
    }
    # Only the highest late buffer of a path climbs.
    set above [[[$iterm getNet] getFirstOutput] getInst]
    if {[is_tree_buffer $above] && [dict exists $offsets [$above findITerm A]] &&
        [combined [dict get $offsets [$above findITerm A]]] > $tolerance} {
      continue
    }
    incr moved [climb $iterm $shift 4 80]
  }
  estimate_parasitics -placement
  utl::report "clock balance: $moved late subtrees moved up"
}

# Gates, subtrees and leaves, each level measured afresh
# The four shift-group branches lie within 10 ps of each other and are left
# as built, because a whole stage on one of them overshoots.
foreach level {2 3} {
  balance_level $level $balance_tolerance
}
climb_subtrees [expr {2 * $balance_tolerance}]
foreach level {0 0} {
  balance_level $level $balance_tolerance
}

# Latches and port registers
# A lockup latch is clocked on the falling edge, which arrives 22 to 45 ps
# after the rising edge at the flops beside it. A late latch or port
# register climbs one level, and an early one gets a buffer.
balance_level -1 20.0 12.0
balance_level 0 $balance_tolerance
