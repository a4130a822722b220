# Libraries, parasitics and one mode's constraints for the own timing checks
# The database comes from openroad's -db option and the mode from $check_mode.
source flow/setup.tcl

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "$check_name FAIL: no database, give one with openroad -db FILE"
  exit 1
}
kit_setup

# Parasitics from the routing where there is some, else from placement
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# extract_parasitics fills only the extractor's own database: the timer sees
# the wires once they are written out and read back. Without that read the
# clock figures of the third pass rested on pin loads alone (424 ps mean
# insertion, against 561 ps with the wires).
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef_handle [file tempfile spef_file /tmp/timing_setup.spef]
  close $spef_handle
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
  # Every driver with a load must now carry extracted wires. The tree's
  # dummy loads (clkload*) drive nets with no load, which have no wires.
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    puts "$check_name FAIL: the parasitic annotation report could not be read"
    exit 1
  }
  set unannotated {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "$check_name FAIL: unannotated driver $name is no pin"
      exit 1
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated]} {
    puts "$check_name FAIL: [llength $unannotated] drivers have no extracted parasitics: [lrange $unannotated 0 9]"
    exit 1
  }
  puts "parasitics: $listed unannotated drivers, all on nets without a load"
} else {
  estimate_parasitics -placement
}

# The tree is built once buffers hang behind the shift-group gates.
set tree 0
foreach inst [$block getInsts] {
  if {![string match u_shift_phase?u_group_gate_?*u_cell [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[regexp {^(BUF|INV|CLKBUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set tree 1
    }
  }
}

# The constraints are read as before the tree. While the SDC holds
# scan_enable, OpenSTA passes no rising edge through the group gates, and
# at_mean_arrival then finds no register. These checks time no port, so the
# ports' reference pins do not matter, and the clocks are propagated once
# the case has moved to the scan flops.
set clock_tree_built 0
read_constraints flow/constraints/$check_mode.sdc
if {$tree} {
  set_propagated_clock [all_clocks]
}
set clock_tree_built $tree
set parasitics [expr {$routed ? "extracted" : "placement estimate"}]
set clocks [expr {$tree ? "propagated" : "ideal"}]
# The corner is the one of the standard-cell libraries read (SLOW_LIBS, SS
# unless a caller gives the TT or FF set); a mixed or unknown set stops.
set lib_corners [lsort -unique [lmap lib $::env(SLOW_LIBS) {
  expr {[regexp {_(SS|TT|FF)_nldm} [file tail $lib] -> corner] ? $corner : [continue]}
}]]
if {[llength $lib_corners] != 1} {
  puts "$check_name FAIL: the libraries read name the corners {$lib_corners}, not one"
  exit 1
}
puts "mode $check_mode, corner [lindex $lib_corners 0], $parasitics parasitics, $clocks clocks"
