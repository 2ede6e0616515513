source $::env(FLOW_DIR)/settings.tcl
set_thread_count $threads
set corner $::env(VIEW_CORNER)
set views $build/views

# one corner a session, so that no view takes another corner's delays
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty $lib }
read_db $build/5_route.odb

# parasitics
source $platform/setRC.tcl
# the kit's technology LEF gives the cuts no resistance, and the extraction reads it from there, so the
# platform's via values (17.2 ohm on V1 to V3, down to 6.3 on V8) go onto the cut layers first
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
# the router's remaining shorts would stop the extraction, and the views are wanted before they are cured
extract_parasitics -ext_model_file $rc_rules -allow_connection_faults
write_spef $views/kinkajou_$corner.spef
read_spef $views/kinkajou_$corner.spef

# the block's timing views are written without the ports' driving cell, which the top supplies
set view_sdc $build/logs/7_views_$corner.sdc
set source [open $func_sdc]
set copy [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} { puts $copy $line }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
report_wns
report_worst_slack -min
write_timing_model -library_name kinkajou_$corner -cell_name kinkajou $views/kinkajou_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/kinkajou.lef
}
