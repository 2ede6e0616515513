source $::env(FLOW_DIR)/settings.tcl
set_thread_count $threads

foreach lib $slow_libs { read_liberty $lib }
read_db $build/2_floorplan.odb
read_sdc $func_sdc

# sign-off holds scan_en by case analysis in each mode. The flow leaves it free, so that the shift
# paths through the scan inputs are timed and repaired as well.
unset_case_analysis [get_ports scan_en]

# scan_en itself only changes while the tester waits, and both modes hold it, so its own setup is
# left out here. Repair still buffers its fan-out for slew.
set_false_path -setup -from [get_ports scan_en]

source $platform/setRC.tcl
set_dont_use $dont_use
# placement repair keeps each cell's threshold voltage, which is chosen after the tree on propagated
# clocks. At 625 ps the ideal-clock repair here otherwise swapped 16,908 cells to SLVT, leaving 32% of
# the placed cells SLVT against the quarter allowed.
set_opt_config -keep_sizing_vt 1
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]

# a memory's own clock gate drives one memory clock pin of 25 fF, which the smallest gate takes
# with 140 ps and a slew of 240 ps at the slow corner
set memory_gate_master [$db findMaster $memory_gate_cell]
set sized 0
foreach inst [$block getInsts] {
  if {![string match $memory_gate_cells [[$inst getMaster] getName]]} continue
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] { [[$iterm getInst] getMaster] isBlock }]
  if {1 ni $loads} continue
  $inst swapMaster $memory_gate_master
  incr sized
}
puts "place: $sized memory clock gates sized to $memory_gate_cell"

# capture's write side stays in the channel between the capture macros beside the snapshot port's
# control pins. Its registers also meet the read side, which sits by the macros' middle, and the
# placer drew them 50 um west of the port. The clipped-snapshot change then runs from the clip
# flags' register at the port to the slot marks on spare cells alone, across that distance.
set dbu [$block getDbUnitsPerMicron]
set port_x [expr {[[[$block findBTerm snap_valid] getBBox] xCenter] / double($dbu)}]
set west_edge 0
set east_edge [expr {[[$block getCoreArea] xMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {![string match $capture_write_macros [$inst getName]]} continue
  set box [$inst getBBox]
  set x_min [expr {[$box xMin] / double($dbu)}]
  set x_max [expr {[$box xMax] / double($dbu)}]
  if {$x_max <= $port_x && $x_max > $west_edge} { set west_edge $x_max }
  if {$x_min > $port_x && $x_min < $east_edge} { set east_edge $x_min }
  if {$x_min <= $port_x && $x_max > $port_x} { set east_edge $x_min }
  set channel_y [list [$box yMin] [$box yMax]]
}
set region [odb::dbRegion_create $block capture_write]
odb::dbBox_create $region [expr {round(($west_edge + $macro_halo) * $dbu)}] [lindex $channel_y 0] \
  [expr {round(($east_edge - $macro_halo) * $dbu)}] [lindex $channel_y 1]
set group [odb::dbGroup_create $region capture_write]
set grouped 0
foreach inst [$block getInsts] {
  if {![regexp $capture_write_registers [$inst getName]]} continue
  $group addInst $inst
  incr grouped
}
puts [format "place: %d capture write registers between %.1f and %.1f um" $grouped \
  [expr {$west_edge + $macro_halo}] [expr {$east_edge - $macro_halo}]]

# first placement, then the scan chains by location
global_placement -density $place_density -skip_io
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl

# port buffers
buffer_ports

# buffer_ports passes over ports under case analysis and some constant ones, so every port that still
# meets other cells gets its buffer by hand.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set port_buffer BUFx4_ASAP7_75t_L
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} continue
  set masters [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {![llength $masters] || [lsearch -glob $masters TIE*] >= 0} continue
  if {[llength $masters] == 1 && [string match BUF* [lindex $masters 0]]} continue
  set escaped [string map {[ \\[ ] \\]} [$net getName]]
  insert_buffer -buffer_cell $port_buffer -net [get_nets $escaped] \
    -buffer_name port_buffer -net_name port_net
  puts "place: buffer added at port [$bterm getName]"
}

# the clip flags, which only the clipped-snapshot revision reads, get their port buffers in the base,
# so that a later change takes its loads from a buffer output and never from the port net
foreach bterm [$block getBTerms] {
  if {![string match $spare_buffered_ports [$bterm getName]]} continue
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] port_buffer_$name]
  set buffered [odb::dbNet_create $block port_net_$name]
  [$buffer findITerm A] connect [$bterm getNet]
  [$buffer findITerm Y] connect $buffered
  set box [$bterm getBBox]
  $buffer setLocation {*}[row_point [$box xMin] [[$block getCoreArea] yMin] [[$buffer getMaster] getWidth]]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $buffered setDoNotTouch 1
  global_connect
  puts "place: spare buffer added at port [$bterm getName]"
}

# timing-driven placement, repair and legalization
global_placement -density $place_density -timing_driven -incremental
foreach inst $spare_fixed { $inst setPlacementStatus PLACED }
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
write_db $build/3_place.odb
write_def $build/placed.def
