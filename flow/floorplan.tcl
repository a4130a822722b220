# Floorplan: outline, macros, pins, taps and power grid
source flow/setup.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $flow_dir/1_synth.v
link_design $::env(DESIGN_TOP)
kit_setup

# Outline from the measured area
# Each plain flop counts at the area of the scan flop that replaces it, so the
# 52% holds for the scan-inserted netlist.
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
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
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {[$site getHeight] / double($units)}]
set site_width [expr {[$site getWidth] / double($units)}]
set core_height [expr {ceil(sqrt($core_area / $::env(CORE_ASPECT)) / $row_height) * $row_height}]
set core_width [expr {ceil($::env(CORE_ASPECT) * $core_height / $site_width) * $site_width}]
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
