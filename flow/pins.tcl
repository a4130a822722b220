# Pins by edge

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($units)}]
set die_height [expr {[$die yMax] / double($units)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($units)}]
set band_top [expr {$core_bottom + $::env(SOUTH_BAND_UM)}]

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pass-through, west and east in the south band
# Bit i enters and leaves on the same M4 track, so the 528 wires run straight
# across the die. The tracks are shared out evenly over the band.
set inputs [concat [bus channel_in_data 512] [bus channel_in_side 16]]
set outputs [concat [bus channel_out_data 512] [bus channel_out_side 16]]
set layer $::env(PIN_LAYER_HORIZONTAL)
set track_pitch 0.048
set track_offset 0.012
set first_track [expr {int(ceil(($core_bottom - $track_offset) / $track_pitch))}]
set tracks [expr {int(($band_top - $core_bottom) / $track_pitch)}]
set bits [llength $inputs]
if {$tracks < $bits} {
  error "the south band has $tracks tracks for $bits pass-through bits"
}
for {set i 0} {$i < $bits} {incr i} {
  set track [expr {$first_track + $i * $tracks / $bits}]
  set y [expr {$track_offset + $track * $track_pitch}]
  place_pin -pin_name [lindex $inputs $i] -layer $layer -location [list 0 $y] -pin_size {0.192 0.024} -force_to_die_boundary
  place_pin -pin_name [lindex $outputs $i] -layer $layer -location [list $die_width $y] -pin_size {0.192 0.024} -force_to_die_boundary
}

# Other interfaces by region
set_io_pin_constraint -region left:$band_top-$die_height -pin_names [get_ports record_in_*]
set_io_pin_constraint -region right:$band_top-$die_height -pin_names [get_ports {sorted_out_* duplicate_out_*}]
set_io_pin_constraint -region top:0-[expr {$die_width / 2}] -pin_names [get_ports stage_out_*]
set_io_pin_constraint -region top:[expr {$die_width / 2}]-$die_width -pin_names [get_ports bucket_in_*]
set south [get_ports {ring_* core_clk test_clk core_rst_n test_mode scan_enable scan_in* scan_out*}]
set_io_pin_constraint -region bottom:[expr {$die_width / 3}]-[expr {2 * $die_width / 3}] -pin_names $south

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
