# Macro placement from the data flow

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]
set core_width [expr {$core_right - $core_left}]
set halo $::env(MACRO_HALO_UM)

# Macros by kind, in name order
set kinds {
  fakeram7_64x256 staging
  fakeram_256x128 sort
  fakeregfile_128x64 table
}
foreach {master_name kind} $kinds {
  set macros($kind) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    error "macro [$inst getName] is a $name, which the floorplan has no place for"
  }
  lappend macros([dict get $kinds $name]) $inst
}
foreach {master_name kind} $kinds {
  set macros($kind) [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros($kind)]
  if {[llength $macros($kind)] != 4} {
    error "expected four $master_name macros, found [llength $macros($kind)]"
  }
}

# Hold channel at a pin edge
# Every macro pin is on the west edge in R0. Outside the halo, the channel
# beside it must hold HOLD_BUFFERS_PER_INPUT buffers for each input at
# HOLD_CHANNEL_FILL.
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {[$hold_buffer getWidth] * [$hold_buffer getHeight] / double($units * $units)}]
foreach {master_name kind} $kinds {
  set master [[lindex $macros($kind) 0] getMaster]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set width($kind) [expr {[$master getWidth] / double($units)}]
  set height($kind) [expr {[$master getHeight] / double($units)}]
  set hold_channel($kind) [expr {$inputs * $::env(HOLD_BUFFERS_PER_INPUT) * $buffer_area \
    / ($height($kind) * $::env(HOLD_CHANNEL_FILL))}]
  utl::report [format "%s: %d inputs, hold channel %.1f um" $master_name $inputs $hold_channel($kind)]
}

# Data path in a channel
# The flops under a wrapper instance are found by name. Their logic is not, so
# their area is scaled by the design's ratio of all cell area to flop area.
set flop_area 0
set total_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [scan_area $master]
  set total_area [expr {$total_area + $area}]
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    set flop_area [expr {$flop_area + $area}]
  }
}
proc datapath_width {prefix height} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match $prefix* [$inst getName]] && [regexp {^(DFF|SDF)} [$master getName]]} {
      set area [expr {$area + [scan_area $master]}]
    }
  }
  return [expr {$area * $::total_area / $::flop_area / ($height * $::env(CHANNEL_FILL))}]
}

# The macros' signal pins are 24 nm M4 rectangles whose centres lie 60 nm
# above a multiple of the 48 nm M4 pitch from the macro's origin. The origin
# is snapped down onto the M4 track grid so that a track runs through every
# pin centre. M4 wires must run on a track, so a pin even 6 nm off the grid
# has no planar access, and the only via beside it can land between two M5
# tracks, where the detailed router cannot leave it (DRT-0255).
proc place_at {inst x y orientation} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set origin [lindex [$grid getGridPatternY 0] 0]
  set pitch [lindex [$grid getGridPatternY 0] 2]
  set pin_centre [expr {round(0.060 * $units)}]
  set y_units [expr {round($y * $units)}]
  set y_units [expr {$y_units - (($y_units + $pin_centre - $origin) % $pitch + $pitch) % $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {double($y_units) / $units}]] -orientation $orientation -exact
}

# Staging block, north-west
# Two columns of two, pin edges facing a shared channel that holds the staging
# data path and the hold buffers of both columns.
set datapath [datapath_width $::env(STAGING_DATAPATH) [expr {2 * $height(staging)}]]
set staging_channel [expr {2 * ($halo + $hold_channel(staging)) + $datapath}]
set staging_west [expr {$core_left + $::env(STAGING_WEST_UM)}]
set staging_east [expr {$staging_west + 2 * $width(staging) + $staging_channel}]
utl::report [format "staging channel %.1f um, %.1f um of it data path" $staging_channel $datapath]

# Duplicate table, north-east
# Two columns around the marker's channel, with the output logic between the
# east column and the east edge. The rows are spread to the height of the
# north region because each table macro draws about 14 W/mm2.
set table_channel [expr {2 * ($halo + $hold_channel(table)) + $::env(TABLE_MARKER_UM)}]
set table_east [expr {$core_right - $::env(TABLE_OUTPUT_UM)}]
set table_west [expr {$table_east - 2 * $width(table) - $table_channel}]
utl::report [format "table channel %.1f um" $table_channel]

# Sort buffers, north centre
# One row, centred between the staging and table blocks and mirrored in pairs
# so that each pair shares a pin channel with its SRAM wrappers in it. The
# backs of the middle two macros face each other across two halos.
set datapath [datapath_width $::env(SORT_DATAPATH) [expr {2 * $height(sort)}]]
set sort_channel [expr {2 * ($halo + $hold_channel(sort)) + $datapath}]
set row_width [expr {4 * $width(sort) + 2 * $sort_channel + 2 * $halo}]
set gap [expr {($table_west - $staging_east - $row_width) / 2}]
utl::report [format "sort channel %.1f um, %.1f um of it data path" $sort_channel $datapath]

# Regions must fit
if {$gap < 2 * $halo} {
  error [format "the sort row lacks %.1f um between the staging and table blocks" [expr {2 * (2 * $halo - $gap)}]]
}
# The upper macro's lowest pin lies 60 nm above its edge, so stacked macros
# are kept apart to give it an exit on M4 clear of the lower one.
set staging_bottom [expr {$core_top - 2 * $height(staging) - $::env(MACRO_STACK_GAP_UM)}]
if {$staging_bottom < $core_bottom + $::env(SOUTH_BAND_UM)} {
  error [format "the staging block reaches down to %.1f um, into the south band" $staging_bottom]
}
if {$core_bottom + $::env(SOUTH_BAND_UM) + 2 * $height(table) > $core_top} {
  error "the table rows overlap: the core is too low for them above the south band"
}
utl::report [format "sort row %.1f um from each neighbour" $gap]

# Placement
set x [expr {$staging_west + $width(staging) + $staging_channel}]
set upper_y [expr {$core_top - $height(staging)}]
lassign $macros(staging) first second third fourth
place_at $first $staging_west $upper_y MY
place_at $second $x $upper_y R0
place_at $third $staging_west $staging_bottom MY
place_at $fourth $x $staging_bottom R0

set x [expr {$staging_east + $gap}]
set y [expr {$core_top - $height(sort)}]
foreach {pair_west pair_east} $macros(sort) {
  place_at $pair_west $x $y MY
  set x [expr {$x + $width(sort) + $sort_channel}]
  place_at $pair_east $x $y R0
  set x [expr {$x + $width(sort) + 2 * $halo}]
}

set x [expr {$table_east - $width(table)}]
set upper_y [expr {$core_top - $height(table)}]
set lower_y [expr {$core_bottom + $::env(SOUTH_BAND_UM)}]
lassign $macros(table) first second third fourth
place_at $first $table_west $upper_y MY
place_at $second $x $upper_y R0
place_at $third $table_west $lower_y MY
place_at $fourth $x $lower_y R0

# Pin centres on the M4 grid
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$grid getGridPatternY 0] origin count pitch
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set offset [expr {(([$box yMin] + [$box yMax]) / 2 - $origin) % $pitch}]
    if {$offset != 0} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has its centre $offset nm above an M4 track"
    }
  }
}
