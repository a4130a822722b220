# Finishing: fill, final database, netlist and GDS
source flow/setup.tcl
read_stage $::env(FINISH_INPUT)

# Fill
# Plain fillers only. Decap cells placed after routing can break spacing to
# the wires above them. Taps stay where the floorplan put them.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_supplies

# Database, DEF and netlist
# The DEF is written here, ahead of any extraction, because extract_parasitics
# drops the router's patches.
write_stage 6_final
write_def $flow_dir/6_final.def
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $flow_dir/6_final.v

# GDS
# The DEF is streamed with the platform's layer map, pins on datatype 251, and
# the kit's cells merged in as instances. The tech file names its LEFs
# relative to the DEF's folder, which is why it is generated there. The
# fakeram macros have no layout and stay empty.
set env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$::env(DESIGN_TOP) \
  -rd in_def=$flow_dir/6_final.def \
  -rd in_files=$::env(GDS_FILES) \
  -rd seal_file= \
  -rd out_file=$flow_dir/6_final.tmp.gds \
  -rd tech_file=$flow_dir/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
file rename -force $flow_dir/6_final.tmp.gds $flow_dir/6_final.gds

# Static IR drop, the flow's own figure
# The platform gives M8 and M9 no resistance, which stops the analysis
# (PSM-0021), so they get the extraction rules' values. The grid is fed over
# all its top straps here, which reads lower than sign-off, where it is fed at
# the bumps only.
kit_setup
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -error_file $flow_dir/reports/6_ir_$net.txt
}
