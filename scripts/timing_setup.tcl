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
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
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
puts "mode $check_mode, corner SS, $parasitics parasitics, $clocks clocks"
