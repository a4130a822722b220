# Merge node compare and select in one cycle, on a database with the func SDC
set check_name "MERGE TIMING"
set check_mode func
source scripts/timing_setup.tcl

set period [get_property [get_clocks core_clk] period]
set problems {}

# Merge nodes, found by the compare nets that merge_node keeps
set nodes {}
foreach net [get_nets -quiet *u_node.half_*] {
  if {[regexp {^(.*u_node)\.half_(less|equal)} [get_full_name $net] -> node]} {
    dict lappend nodes $node $net
  }
}
if {![dict size $nodes]} {
  puts "$check_name FAIL: no merge node compare nets (u_node.half_less, u_node.half_equal) in the database"
  exit 1
}

# One path through the compare, read from the timer's own report. It must
# run from a flip-flop to a flip-flop on core_clk and be captured one
# period after launch, so that no multicycle path, false path or max delay
# applies to it.
proc judge {node what arguments} {
  sta::redirect_string_begin
  report_checks -path_delay max -format full -digits 2 {*}$arguments
  set text [sta::redirect_string_end]
  if {![regexp {Startpoint: (\S+)\s+\(([^)]*)\)} $text -> start start_kind]
      || ![regexp {Endpoint: (\S+)\s+\(([^)]*)\)} $text -> end end_kind]} {
    lappend ::problems "$node: no constrained path $what"
    return {}
  }
  set edges [regexp -all -inline -line {^\s*\S+\s+(-?[0-9.]+)\s+clock (\S+) \((?:rise|fall) edge\)} $text]
  regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack
  foreach {kind name} [list $start_kind $start $end_kind $end] {
    if {![string match "*flip-flop clocked by core_clk*" $kind]} {
      lappend ::problems "$node: $name ($kind) is not a core_clk flip-flop, $what"
    }
  }
  if {[llength $edges] != 6 || abs([lindex $edges 4] - [lindex $edges 1] - $::period) > 0.01} {
    lappend ::problems "$node: the path $what is not captured one period after launch"
  }
  if {[regexp {max_delay|multicycle|false path} $text]} {
    lappend ::problems "$node: an exception applies to the path $what"
  }
  return [list $slack $start $end]
}

set worst {}
puts [format "%-58s %9s %9s  %s" "merge node" "select" "loop" "worst path"]
foreach node [lsort [dict keys $nodes]] {
  set nets [dict get $nodes $node]
  set fifo [get_pins -quiet "[string map {[ ? ] ?} $node].u_output.*/D"]
  if {![llength $fifo]} {
    lappend problems "$node: no output FIFO registers"
    continue
  }

  # Key compare to the record select into the node's output FIFO
  set select [judge $node "to its output FIFO" [list -through $nets -to $fifo]]

  # Key compare to any endpoint, which includes the pops into the inputs
  set loop [judge $node "through the compare" [list -through $nets]]

  # Every endpoint that the compare reaches must be timed through it. The
  # fanout is traced without exceptions, and an endpoint with no timed
  # path through a compare net is one that a false path, a missing clock
  # or case analysis takes out.
  foreach net $nets {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set reached [get_fanout -from $driver -endpoints_only -flat -trace_arcs timing]
    set timed {}
    foreach path_end [find_timing_paths -through $net -path_delay max \
                        -group_path_count [expr {[llength $reached] + 10}] -endpoint_path_count 1] {
      if {[$path_end is_check] && ![$path_end is_path_delay]} {
        dict set timed [get_full_name [$path_end pin]] 1
      }
    }
    foreach pin $reached {
      if {![dict exists $timed [get_full_name $pin]]} {
        lappend problems "$node: [get_full_name $pin] is reached through [get_full_name $net] but not timed through it"
      }
    }
  }

  if {[llength $select] && [llength $loop]} {
    puts [format "%-58s %9.1f %9.1f  %s -> %s" $node [lindex $select 0] [lindex $loop 0] [lindex $loop 1] [lindex $loop 2]]
    lappend worst [lindex $select 0] [lindex $loop 0]
  }
}

if {[llength $problems]} {
  foreach problem [lrange $problems 0 29] {
    puts "  $problem"
  }
  puts "$check_name FAIL: [llength $problems] problems in [dict size $nodes] merge nodes"
  exit 1
}
set slack [tcl::mathfunc::min {*}$worst]
if {$slack < 0} {
  puts [format "$check_name FAIL: %d merge nodes single-cycle, worst compare slack %.1f ps" [dict size $nodes] $slack]
  exit 1
}
puts [format "$check_name PASS: %d merge nodes single-cycle, worst compare slack %.1f ps" [dict size $nodes] $slack]
