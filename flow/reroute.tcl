source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/timing.tcl
set started [clock seconds]
set_thread_count $threads

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
# the database read and the names written: by default the routed database into 5_reroute.odb,
# reroute.def and reroute.v; the route stage's hold fix reads 5_1_route.odb and writes the final files
set source_db [expr {[info exists ::env(REROUTE_IN)] ? $::env(REROUTE_IN) : "5_route.odb"}]
lassign [expr {[info exists ::env(REROUTE_OUT)] ? $::env(REROUTE_OUT) : "5_reroute.odb reroute.def reroute.v"}] \
  out_db out_def out_v
read_db $build/$source_db
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# same timing view as the route stage
read_constraints
set_routing_layers -signal $route_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_layers $route_layer_adjustment

set block [ord::get_db_block]

# nets to reroute: those named, and those at markers of the checker
set nets {}
if {[info exists ::env(REROUTE_NETS)]} {
  foreach name $::env(REROUTE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "reroute: no net $name" }
    lappend nets $net
  }
}
drt::check_drc -output_file $build/reroute_before.rpt
set report [open $build/reroute_before.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && $net ni $nets} { lappend nets $net }
}
close $report

# the fillers must go, or new and resized cells find no site
remove_fillers

proc cell_state {inst} {
  list {*}[$inst getLocation] [[$inst getMaster] getName]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
}
set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [cell_state $inst] }
set nets_before {}
foreach net [$block getNets] { dict set nets_before [$net getName] [net_pins $net] }
global_route -start_incremental

# edits
if {[info exists ::env(REROUTE_EDITS)] && $::env(REROUTE_EDITS) ne ""} {
  source $::env(REROUTE_EDITS)
}

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# every net whose pins changed or moved loses its wire
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || $net in $nets} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    lappend nets $net
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict get $cells_before [$inst getName]] ne [cell_state $inst]} {
      lappend nets $net
      break
    }
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "reroute: [llength $nets] nets: [lmap net $nets {$net getName}]"
global_route -end_incremental

# on the route stage's layers. With M1 as the bottom layer the router counted 250 spacing faults at
# the accumulator macros' pins on the loaded layout, restarted on the whole die and left opens.
lassign [split $route_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reroute_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit -verbose 1

filler_placement $fill_cells
global_connect
check_placement

# the router's report holds its opens, which the checker does not see
drt::check_drc -output_file $build/reroute_after.rpt
set left 0
foreach file {reroute_drc.rpt reroute_after.rpt} {
  set report [open $build/$file]
  set count [regexp -all {violation type:} [read $report]]
  close $report
  puts "reroute: $count violations in $file"
  incr left $count
}
if {$left > 0} { error "reroute: $left violations or opens left, nothing written" }

write_db $build/$out_db
write_def $build/$out_def
write_verilog -remove_cells $fill_cells $build/$out_v

extract_routed $build/[file rootname $out_db].spef
read_constraints
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
foreach corner {slow fast} {
  puts [format "reroute: %s corner, worst setup %.2f ps, worst hold %.2f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_stage reroute $started
