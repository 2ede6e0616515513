set die_box [$block getDieArea]
set die_top [expr {[$die_box yMax] / double($dbu)}]
set track_pitch 0.048
set track_offset 0.012

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

proc put_pins {names first_x pitch y layer} {
  global track_pitch track_offset pin_length
  set x $first_x
  foreach name $names {
    set snapped [expr {round(($x - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
    place_pin -pin_name $name -layer $layer -location [list $snapped $y] \
      -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# south edge, west to east, spread over the whole core width in the data path's order.
set south [concat [bus snap_data 512] [bus snap_clip 2] snap_last snap_valid snap_ready \
  [bus res_data 128] res_last res_valid res_ready]
set south_pitch [expr {($core_right - $core_x) / [llength $south]}]
put_pins $south [expr {$core_x + $south_pitch / 2}] $south_pitch 0 $south_pin_layer

# north edge: the ring port packed at the east end above the ring node, the clocks and resets in
# the middle so that both trees start central, and the scan ports west of them.
set ring [concat [bus ring_node_id 8] ring_in_valid [bus ring_in_data 64] ring_out_valid \
  [bus ring_out_data 64]]
set ring_x [expr {$core_right - [llength $ring] * $north_pin_pitch}]
put_pins $ring $ring_x $north_pin_pitch $die_top $north_pin_layer

set clocks {core_clk core_rst_n ring_clk ring_rst_n}
set middle [expr {($core_x + $core_right) / 2}]
put_pins $clocks [expr {$middle - 2 * $north_pin_pitch}] $north_pin_pitch $die_top $north_pin_layer

set scan [concat [bus scan_in 17] scan_en [bus scan_out 17]]
set scan_x [expr {$middle - 4 * $north_pin_pitch - [llength $scan] * $north_pin_pitch}]
put_pins $scan $scan_x $north_pin_pitch $die_top $north_pin_layer
