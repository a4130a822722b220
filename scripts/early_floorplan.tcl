# Stand-in floorplan for grid work before synthesis: real ports, planned macro sites

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(PDN_OUT)

# Libraries and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram7_64x256 fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_verilog $out/stand_in.v
link_design shofar_smd

# Outline
# First estimate at 52% utilization, 2:1. The core edge sits on whole rows and sites.
set die_width [expr {[info exists ::env(DIE_WIDTH)] ? $::env(DIE_WIDTH) : 284.0}]
set die_height [expr {[info exists ::env(DIE_HEIGHT)] ? $::env(DIE_HEIGHT) : 142.0}]
set margin_x 1.08
set margin_y 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($micron)}]
set bottom [expr {[$core yMin] / double($micron)}]
set right [expr {[$core xMax] / double($micron)}]
set top [expr {[$core yMax] / double($micron)}]

proc site_x {x} { return [expr {round($x / 0.054) * 0.054}] }
proc site_y {y} { return [expr {floor($y / 0.27) * 0.27}] }

# Staging macros, 2x2 against the north edge
# Pins face the shared channel, so the west column is mirrored.
set stage_west [site_x [expr {$left + 30.0}]]
set stage_east [site_x [expr {$stage_west + 33.25 + 20.0}]]
set stage_upper [site_y [expr {$top - 46.8}]]
set stage_lower [site_y [expr {$stage_upper - 46.8 - 1.08}]]
place_macro -macro_name stage_ram_0 -location [list $stage_west $stage_upper] -orientation MY
place_macro -macro_name stage_ram_1 -location [list $stage_east $stage_upper] -orientation R0
place_macro -macro_name stage_ram_2 -location [list $stage_west $stage_lower] -orientation MY
place_macro -macro_name stage_ram_3 -location [list $stage_east $stage_lower] -orientation R0

# Sort buffers, a row against the north edge, mirrored in pairs
set sort_y [site_y [expr {$top - 84.0}]]
set sort_x [site_x [expr {$left + 122.0}]]
foreach index {0 1 2 3} orient {MY R0 MY R0} step {0 28.72 55.44 84.16} {
  place_macro -macro_name sort_ram_$index -location [list [site_x [expr {$sort_x + $step}]] $sort_y] \
    -orientation $orient
}

# Table macros, two staggered columns near the east edge
set table_outer [site_x [expr {$right - 14.0 - 8.36}]]
set table_inner [site_x [expr {$table_outer - 16.0 - 8.36}]]
foreach index {0 1 2 3} x [list $table_outer $table_inner $table_outer $table_inner] \
  drop {0 22.0 45.0 67.0} {
  place_macro -macro_name table_ram_$index -location [list $x [site_y [expr {$top - 33.6 - $drop}]]] \
    -orientation R0
}

# Taps, then the grid
cut_rows -halo_width_x 2 -halo_width_y 2
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2
source $::env(PDN_TCL)

write_db $out/floorplan.odb
