# Hand-off views from the final database, one kind, mode or corner per session
source flow/setup.tcl
read_stage 6_final
kit_setup

set top $::env(DESIGN_TOP)
set view $::env(VIEW)
set view_dir $::env(VIEW_DIR)

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
  set physical_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical_masters [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_masters $view_dir/$top.v

} elseif {$view eq "sdc"} {
  # Each mode's constraints as read on the routed block, with every port
  # budget tied to its reference register
  read_spef $view_dir/${top}_slow.spef
  set ::clock_tree_built 1

  # read_constraints lifts the cases on scan_enable and test_mode so that the
  # budgets can be tied to registers behind the group gates. The cases that
  # the mode sets are noted on the way and put back before writing, since the
  # view is the mode for the top.
  set mode_cases {}
  rename set_case_analysis view_set_case_analysis
  proc set_case_analysis {value objects} {
    foreach object $objects {
      if {[get_full_name $object] in {scan_enable test_mode}} {
        lappend ::mode_cases [get_full_name $object] $value
      }
    }
    view_set_case_analysis $value $objects
  }
  read_constraints flow/constraints/$::env(MODE).sdc
  rename set_case_analysis {}
  rename view_set_case_analysis set_case_analysis
  foreach {port value} $mode_cases {
    set_case_analysis $value [get_ports $port]
  }
  utl::report "cases put back: $mode_cases"
  write_sdc -no_timestamp $view_dir/${top}_$::env(MODE).sdc

} elseif {$view eq "spef"} {
  # The kit has one set of extraction rules, so the corners differ only in
  # their cells.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $view_dir/${top}_$::env(CORNER).spef

} else {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  read_spef $view_dir/${top}_$corner.spef

  # write_timing_model counts every input's driving cell into the arcs, the
  # clock ports' too. Kept, it made each clock-to-output 10 to 19 ps longer at
  # SS, which would hide that much hold at the top's receiving registers, so
  # the SDC is read with set_driving_cell switched off.
  # read_constraints drops the scan_enable and test_mode cases as every flow
  # session does, so shift and capture give the same model, with scan_enable
  # timed in both states. Read with its cases kept, the shift model lost
  # every arc of scan_in and scan_out.
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_constraints flow/constraints/$mode.sdc
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell

  # Liberty refers every arc to a clock port, and in shift and capture the
  # ring ports are timed against ring_test_clk, a generated clock on the ring
  # mux output, so they came out without arcs. That clock divides by one, so
  # it is deleted here and test_clk reaches the ring registers through the
  # mux and the ring tree instead.
  foreach clock [all_clocks] {
    if {[get_name $clock] eq "ring_test_clk"} {
      delete_generated_clock $clock
    }
  }
  write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $view_dir/${top}_${mode}_$corner.lib
}
