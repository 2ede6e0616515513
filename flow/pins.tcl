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

# north edge, west to east: the scan ports, the clocks and resets centred on the core so that both
# trees start in the middle, then the ring port over the ring node at the east end
set middle [expr {($core_x + $core_right) / 2}]
set clocks {core_clk core_rst_n ring_clk ring_rst_n}
set clocks_x [expr {$middle - ([llength $clocks] - 1) * $north_pin_pitch / 2}]
put_pins $clocks $clocks_x $north_pin_pitch $die_top $north_pin_layer

set scan [concat [bus scan_in 17] scan_en [bus scan_out 17]]
set scan_x [expr {$clocks_x - $north_group_gap - ([llength $scan] - 1) * $north_pin_pitch}]
put_pins $scan $scan_x $north_pin_pitch $die_top $north_pin_layer

set ring [concat [bus ring_node_id 8] ring_in_valid [bus ring_in_data 64] ring_out_valid \
  [bus ring_out_data 64]]
set ring_x [expr {$core_right - [llength $ring] * $ring_pin_pitch}]
set clocks_end [expr {$clocks_x + ([llength $clocks] - 1) * $north_pin_pitch}]
if {$ring_x - $clocks_end < $north_group_gap} {
  error "pins: the ring port at $ring_x um reaches into the clock group, which ends at $clocks_end um"
}
put_pins $ring $ring_x $ring_pin_pitch $die_top $north_pin_layer
