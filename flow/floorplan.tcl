source $::env(FLOW_DIR)/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_cells { read_lef $platform/lef/$macro.lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $build/synth.v
link_design kinkajou
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core size from the netlist, flops counted as their scan twins
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_swap $name]} { set master [$db findMaster [dict get $scan_swap $name]] }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area * $aspect)}]
set core_height [expr {$core_width / $aspect}]
if {[info exists frozen_core_width]} {
  set core_width $frozen_core_width
  set core_height [expr {$core_width / $aspect}]
}

# the bands of the floorplan set a least size, which only a netlist far below plan reaches.
proc master_size {name} {
  global db dbu
  set master [$db findMaster $name]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [master_size fakeram7_64x256] bank_width bank_height
set result_width [lindex [master_size fakeram_256x64] 0]
set lane_height [lindex [master_size fakeregfile_32x46] 1]
set acc_height [lindex [master_size fakeregfile_128x64] 1]
set least_width [expr {4 * $bank_width + 2 * $capture_channel + 2 * $edge_keepout + $result_width}]
set least_height [expr {$capture_height + $bank_height + 2 * $fft_gap + 2 * $lane_height + $acc_height}]
if {$core_width < $least_width || $core_height < $least_height} {
  set core_width [expr {max($core_width, $least_width, $least_height * $aspect)}]
  set core_height [expr {$core_width / $aspect}]
  puts [format "floorplan: core raised to %.1f x %.1f um for the macro bands" $core_width $core_height]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um" \
  $cell_area $macro_area $core_width $core_height]

set site_width 0.054
set row_height 0.270

# the outline is held to 3:2, and the core takes what the margins leave.
set core_width [expr {round($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set core_height [expr {round(($die_width / $aspect - 2 * $core_margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros by data flow
source $::env(FLOW_DIR)/macros.tcl

# pins
source $::env(FLOW_DIR)/pins.tcl

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
source $::env(FLOW_DIR)/pdn.tcl

# scan flops
source $::env(FLOW_DIR)/scan_swap.tcl

report_design_area
write_db $build/2_floorplan.odb
