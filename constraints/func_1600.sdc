# clocks
create_clock -name core_clk -period 625 [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the two clocks come from unrelated sources. -allow_paths keeps the crossings timed, so that the
# held-data bounds below still apply.
set_clock_groups -asynchronous -allow_paths -name core_ring \
  -group [get_clocks core_clk] -group [get_clocks ring_clk]

# the tester holds scan_en low for several cycles before each capture, so its fan-out to every scan
# enable and clock gate test enable is not timed at the functional clock.
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memory views are typical only, so they carry 10% instead of the cells' 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# snapshot port
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 280 [get_ports {snap_data[*] snap_clip[*] snap_last snap_valid}]
set_input_delay {*}$outside -min 0 [get_ports {snap_data[*] snap_clip[*] snap_last snap_valid}]
set_output_delay {*}$outside -max 280 [get_ports snap_ready]
set_output_delay {*}$outside -min 0 [get_ports snap_ready]

# result port
set_output_delay {*}$outside -max 250 [get_ports {res_data[*] res_last res_valid}]
set_output_delay {*}$outside -min 0 [get_ports {res_data[*] res_last res_valid}]
set_input_delay {*}$outside -max 250 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

# scan ports of the core chains
set_input_delay {*}$outside -max 250 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
  scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
  scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_output_delay {*}$outside -max 250 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

# ring port and the ring scan chain
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 4000 [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$outside -max 3200 [get_ports {scan_in[16]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$outside -max 3200 [get_ports {scan_out[16]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[16]}]

# the reset pins are asynchronous and reach only the first stage of a synchronizer in each domain.
# their wires are bounded to one core period in place of a port budget.
set_max_delay 625 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# no hold check on the asynchronous reset pins
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# held data (configuration and status) is sampled only after a synchronized request, and every
# request and acknowledge enters a synchronizer, so only wire and skew matter. Each direction is
# bounded to one core period, and hold is not checked.
set ring_launch [get_cells {u_ring_stop.u_cfg_sender.cfg_hold_* u_ring_stop.u_cfg_sender.cfg_req*
  u_ring_stop.u_status_receiver.status_ack*}]
set core_launch [get_cells {u_ring_stop.u_status_sender.status_hold* u_ring_stop.u_status_sender.status_req*
  u_ring_stop.u_cfg_receiver.cfg_ack*}]
# configuration, status acknowledge: ring to core
set_max_delay 625 -ignore_clock_latency -from $ring_launch -to [get_clocks core_clk]
# status, configuration acknowledge: core to ring
set_max_delay 625 -ignore_clock_latency -from $core_launch -to [get_clocks ring_clk]
# no hold check on the ring to core crossings
set_false_path -hold -from $ring_launch -to [get_clocks core_clk]
# no hold check on the core to ring crossings
set_false_path -hold -from $core_launch -to [get_clocks ring_clk]
