source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/timing.tcl
set_thread_count $threads

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(TIMING_DB)
source $platform/setRC.tcl
extract_routed [file rootname $::env(TIMING_OUT)].spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# worst setup and hold slack of func mode at each corner, in ps
set report [open $::env(TIMING_OUT) w]
foreach corner {slow fast} {
  puts $report [format "%s %.1f %.1f" $corner [sta::worst_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
close $report
