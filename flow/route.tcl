source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/timing.tcl
set started [clock seconds]
set_thread_count $threads

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/4_cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints

set_dont_use [concat $dont_use $repair_dont_use]
set_routing_layers -signal $route_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_layers $route_layer_adjustment

# global route
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "global route" $started

# repair on routed estimates, then the changed nets again. Swapping threshold voltages here
# would take the SLVT share past a quarter of the cells.
repair_design
repair_timing -setup -setup_margin $route_setup_margin -skip_vt_swap
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement
global_route -congestion_report_file $build/congestion.rpt
estimate_parasitics -global_routing
report_stage "global route, repaired" $started

# antennas
repair_antennas
check_antennas

# detailed route, on the global route's layers
# M1 takes no routing, only the vias that land inside the cells' own pin shapes. Router metal on M1
# beside a pin stub broke the corner spacing and the V0 width rule of the kit.
lassign [split $route_layers -] bottom_layer top_layer
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit -verbose 1

# fill and supplies
filler_placement $fill_cells
global_connect
check_placement

# the routed database before the hold fix on extracted wires (flow/hold_pins.tcl, flow/hold_edits.tcl)
write_db $build/5_1_route.odb

# timing on extracted wires
extract_routed $build/5_1_route.spef
read_constraints
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
source $::env(SCRIPTS_DIR)/clock_report.tcl
report_stage "detailed route" $started
