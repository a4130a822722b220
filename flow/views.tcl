# Hand-off views from the final database, one kind or corner per session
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
  read_constraints flow/constraints/$::env(MODE).sdc
  write_sdc -no_timestamp $view_dir/${top}_$::env(MODE).sdc

} else {
  # Parasitics
  # The kit has one set of extraction rules, so the corners differ only in
  # their cells.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $view_dir/${top}_$view.spef
  read_spef $view_dir/${top}_$view.spef

  # Timing model
  # write_timing_model counts every input's driving cell into the arcs, the
  # clock ports' too. Kept, it made each clock-to-output 10 to 19 ps longer at
  # SS, which would hide that much hold at the top's receiving registers, so
  # the functional SDC is read with set_driving_cell switched off. Every
  # loaded corner would also share one clock-to-output, so each corner is
  # written in a session of its own.
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_constraints flow/constraints/func.sdc
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  write_timing_model -library_name ${top}_$view -cell_name $top $view_dir/${top}_$view.lib
}
