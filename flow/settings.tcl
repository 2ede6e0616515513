# platform
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_cells {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
set slow_libs {}
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
set fast_libs {}
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend fast_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]
  }
}

# the memories have a typical view only, which serves both corners
foreach macro $macro_cells {
  lappend slow_libs $platform/lib/NLDM/$macro.lib
  lappend fast_libs $platform/lib/NLDM/$macro.lib
}
# the constraint that synthesis and layout close against (the Makefile's FLOW_SDC)
set func_sdc $::env(FLOW_SDC)
set threads $::env(NUM_THREADS)

# floorplan
set utilization 0.62
set aspect 1.5
set core_margin 2.16
# outline fixed at RTL freeze, for 62% of the placed area measured then
# (10,976 um2 of cells and taps, 11,174 um2 of macros) at 3:2
set frozen_core_width 231.498
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 2.16
set edge_keepout 14.0
set capture_height 14.04
set capture_channel 25.0
set fft_gap 12.15
set fft_channel 12.0
set accumulator_channel 10.0
set back_gap_blockage 16.0
set signal_layers M1-M7
set clock_layers M4-M7

# pins
set south_pin_layer M5
set north_pin_layer M5
set pin_length 0.4
set north_pin_pitch 0.96
set ring_pin_pitch 0.384
set north_group_gap 4.8
set capture_write_macros {u_capture.g_bank*.u_macro}
set capture_write_registers {^u_capture\.(beat_count|discarding|write_count|write_bank|write_read|slot_mark|input_valid|input_ready|beat_last|snap_ready|port_hold)(\\?\[|\$)}

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 2.7
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set m7_strap_width 0.288
set m7_strap_pitch 5.4
set mesh_width 1.6
set m8_mesh_pitch 5.4
set m9_mesh_pitch 10.8
set macro_grid_halo 0
set macro_m5_width 0.216
set macro_m5_pitch 2.16
set macro_m6_width 0.288
set macro_m6_pitch 2.16

# grid analysis at the floorplan: memories at their power in the workload with every memory clock
# pin ungated, which bounds the gated design, the rest of the cells' power spread over the taps
set grid_memory_power {fakeregfile_128x64 0.0107 fakeram7_64x256 0.0099 fakeregfile_64x64 0.0092
  fakeregfile_32x46 0.0092 fakeram_256x64 0.0069}
set grid_cell_power 0.056
set grid_supply 0.7
set grid_drop_limit 0.0175
set grid_top_sheet_resistance 0.401

# scan
set scan_swap {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set core_chains 16
set sync_first_stage {*stage1$*}

# spare cells. Each site of the clipped-snapshot patch takes twice the patch's cells there, with
# buffers, delay cells and tie-high cells besides, since a metal-only change can neither resize a cell
# nor add one. A module of common gates and one register every 30 um over the rest of the core puts
# a spare of each kind within about 20 um of any cell, so a later fix adds no more than a short wire.
set spare_site_extra {BUFx2_ASAP7_75t_L 2 BUFx4_ASAP7_75t_L 2 HB1xp67_ASAP7_75t_L 2 HB2xp67_ASAP7_75t_L 2
  TIEHIx1_ASAP7_75t_L 2}
set spare_scatter_pitch 30
set spare_scatter_cells {INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L AO21x1_ASAP7_75t_L OA21x2_ASAP7_75t_L AO32x1_ASAP7_75t_L XOR2x2_ASAP7_75t_L
  BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
set spare_scatter_flops {{port core_clk} 1}
set spare_flop_cell SDFHx1_ASAP7_75t_L
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_tie_share 6
set spare_row_length 8
set spare_buffered_ports snap_clip*

# placement
set place_density 0.68
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 20
set clock_max_slew 50

# the memories are clocked this far ahead of the registers' mean, to cover their input hold
set memory_clock_lead 50
set memory_clock_buffer BUFx12f_ASAP7_75t_L
set memory_buffer_delay 35
set memory_tap_window 40
set memory_gate_cells ICG*
set memory_gate_cell ICGx8DC_ASAP7_75t_L
set memory_gate_delay 35

# timing repair after the tree. Each stage repairs setup to the sign-off aim plus the offset of its own
# view of the wires against sign-off, over the register endpoints within 50 ps of failing (flow minus
# sign-off slack, in ps). The tree stage takes the median of its placement estimates on release 1.1's
# base at 625 ps and leaves the tail to the route stage. The route stage takes the 99th percentile of
# its global route estimates on the first base laid out at 625 ps, the larger of the two layouts
# measured: with release 1.1's -2.3 the clipped-snapshot patch had to repair the base's own paths and
# overran its cell budget.
set setup_aim 10
set placed_view_offset -8.6
set routed_view_offset 1.5
set setup_margin [expr {int(ceil($setup_aim + $placed_view_offset))}]
set hold_margin 10
set route_hold_margin 5
set route_setup_margin [expr {int(ceil($setup_aim + $routed_view_offset))}]
# hold fix on the routed database: register inputs under this hold slack on extracted wires get a
# buffer, if their setup slack at the slow corner leaves this much room for it
set post_route_hold_margin 10
set post_route_setup_room 40
set post_route_hold_buffer BUFx2_ASAP7_75t_L
set repair_dont_use {CKINV*}
set slvt_cells {*_ASAP7_75t_SL}
set slvt_share_limit 0.25

# routing
set route_layers M2-M7
set route_layer_adjustment 0.25
set route_time_limit 3000
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set rc_rules $platform/rcx_patterns.rules
# the technology LEF gives the cuts no resistance; these are the platform's via values, which sign-off
# also sets before it extracts
set cut_resistance {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# layout stream
set klayout_tech $platform/KLayout/asap7.lyt
set cell_gds [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
set empty_cells {fake.*}

# functional eco
set eco_added_limit 200
set eco_moved_limit 1000
set eco_route_attempts 3
set eco_route_time_limit 900
set eco_repair_depth 12
set eco_port_buffer BUFx2_ASAP7_75t_L
set eco_hold_margin 10
set eco_hold_buffer BUFx2_ASAP7_75t_L

# metal-only stepping: spares by name, and the penalty in um of wire for a spare of another drive than
# the patch's. A register input that the patch feeds and that reads under the hold margin takes a
# spare delay cell if its setup leaves the room.
set spare_pattern spare_*
set stepping_drive_penalty 5
set stepping_mapping_passes 8
set stepping_place_rounds 200
set stepping_hold_margin 10
set stepping_hold_setup_room 40
set stepping_hold_rounds 2
set stepping_hold_cells {HB2 HB1 BUF}
set stepping_setup_rounds 4
set stepping_setup_ends 4
set stepping_setup_candidates 3
# a load farther than this, in um, from its driver on the worst watched path may take a spare buffer
set stepping_buffer_distance 10
