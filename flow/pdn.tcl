# Power grid of shofar_smd, M1 to M9

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump alignment
# The top level puts bumps on a 50 um pitch with the first at (25, 25) from
# our origin. M8 and M9 repeat eight times per bump pitch, so every 16 um pad
# covers two straps of its own net, wherever it lands in the VDD/VSS pattern.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x [expr {[$die xMin] / double($micron)}]
set die_y [expr {[$die yMin] / double($micron)}]
set core_x [expr {[$core xMin] / double($micron)}]
set core_y [expr {[$core yMin] / double($micron)}]

set top_pitch 6.25
set top_width 2.0

# VDD straps sit a quarter pitch right of (above) each bump centre and VSS
# straps a quarter pitch left of (below) it. pdngen's offset is to the centre.
proc bump_offset {die_edge core_edge pitch} {
  set centre [expr {fmod($die_edge + 25.0 + $pitch / 4.0 - $core_edge, $pitch)}]
  if {$centre < 0} {
    set centre [expr {$centre + $pitch}]
  }
  return [format %.4f $centre]
}
set m9_offset [bump_offset $die_x $core_x $top_pitch]
set m8_offset [bump_offset $die_y $core_y $top_pitch]
set top_spacing [format %.3f [expr {$top_pitch / 2.0 - $top_width}]]

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 1.0

add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing \
  -pitch $top_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing \
  -pitch $top_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 cuts closer than the deck's 45 nm, and its V8 arrays break
# the GDS wire check, so both connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The SRAM supply rails run east-west on M4 across the whole macro, so the
# M5 straps passing over it take them down with plain M4-M5 vias.
set macro_masters [lsort -unique [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]]
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
