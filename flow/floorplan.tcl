# Floorplan: outline, macros, pins, taps and power grid
source flow/setup.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $flow_dir/1_synth.v
link_design $::env(DESIGN_TOP)
kit_setup

# Outline by number
# Cell area is still measured for the report, with each plain flop at the
# area of the scan flop that replaces it.
set block [ord::get_db_block]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [scan_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width $::env(CORE_WIDTH_UM)
set core_height $::env(CORE_HEIGHT_UM)
set margin $::env(CORE_MARGIN_UM)
utl::report [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

source flow/macros.tcl
check_macros

source flow/pins.tcl

# Taps, with rows cut around the macros
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO_UM) -halo_width_y $::env(MACRO_HALO_UM)

source $::env(PDN_TCL)
check_supplies

set report [open $flow_dir/reports/2_floorplan.txt w]
puts $report [format "cell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_width_um %.3f\ncore_height_um %.3f\nutilization_pct %.2f" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
write_stage 2_floorplan
