source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/timing.tcl
set_thread_count $threads
set out $::env(TIMER_DIR)
file mkdir $out

# the flow's timing view of a routed database, as the route and hold stages build it. TIMER_WIRES
# takes the wires as a stage of the flow sees them instead: extracted (the default), global_route
# (as the route stage repairs) or placement (as the clock tree stage repairs). TIMER_SPEF reads another
# extraction of the same layout, to tell the extractors apart from the timers.
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(TIMER_DB)
source $platform/setRC.tcl
set wires [expr {[info exists ::env(TIMER_WIRES)] && $::env(TIMER_WIRES) ne "" ? $::env(TIMER_WIRES) : "extracted"}]
set spef [expr {[info exists ::env(TIMER_SPEF)] ? $::env(TIMER_SPEF) : ""}]
if {$spef ne ""} {
  foreach corner {slow fast} { read_spef -corner $corner $spef }
} elseif {$wires eq "extracted"} {
  extract_routed $out/extracted.spef
} elseif {$wires eq "global_route"} {
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal $route_layers -clock $clock_layers
  set_global_routing_layer_adjustment $route_layers $route_layer_adjustment
  set_propagated_clock [all_clocks]
  global_route
  estimate_parasitics -global_routing
} elseif {$wires eq "placement"} {
  set_wire_rc -clock -layer $clock_wire_layer
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  error "timer endpoints: TIMER_WIRES is $wires, not extracted, global_route or placement"
}
read_constraints

# worst setup path of every endpoint at the slow corner, slack in ps
set listing [open $out/endpoints.txt w]
set count 0
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1] {
  puts $listing [format "%s %s %.2f" [get_full_name [get_property $end endpoint]] \
    [get_full_name [get_property $end startpoint]] [get_property $end slack]]
  incr count
}
close $listing
puts [format "timer endpoints: %s wires, %d endpoints, worst setup %.2f ps" $wires $count [sta::worst_slack -max -corner slow]]
