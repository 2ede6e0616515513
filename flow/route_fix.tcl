source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/report.tcl
set started [clock seconds]
set_thread_count $threads

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc

# same timing view as the route stage
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $route_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_layers $route_layer_adjustment

proc read_markers {file} {
  set markers {}
  set report [open $file]
  foreach line [split [read $report] "\n"] {
    regexp {violation type: (.*)} $line -> type
    if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} \
           $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $type $layer $x0 $y0 $x1 $y1]
    }
  }
  close $report
  return $markers
}

# violations left by the route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
drt::check_drc -output_file $build/route_fix_before.rpt
set markers [read_markers $build/route_fix_before.rpt]
puts "route fix: [llength $markers] violations before"
foreach marker $markers { puts "  $marker" }
if {[llength $markers] == 0} {
  write_db $build/5_route_fix.odb
  exit
}

# signal nets with wire on a marker's layer that touches it, found by location because names
# change between runs
proc shape_layers {shape} {
  if {![$shape isVia]} { return [[$shape getTechLayer] getName] }
  return [lsort -unique [lmap box [[$shape getTechVia] getBoxes] {[$box getTechLayer] getName}]]
}

set marked {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape] && $net ni $marked} {
    foreach marker $markers {
      lassign [lmap value [lrange $marker 2 5] {expr {round($value * $dbu)}}] x0 y0 x1 y1
      if {[$shape xMax] < $x0 || [$shape xMin] > $x1 || [$shape yMax] < $y0 || [$shape yMin] > $y1} continue
      if {[lindex $marker 1] in [shape_layers $shape]} {
        lappend marked $net
        break
      }
    }
  }
}
puts "route fix: rerouting [llength $marked] nets: [lmap net $marked {$net getName}]"

# incremental reroute of the marked nets
global_route -start_incremental
foreach net $marked { odb::dbWire_destroy [$net getWire] }
global_route -end_incremental
detailed_route -output_drc $build/route_fix_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 \
  -droute_time_limit 600 -verbose 1

# the checker does not mark opens, so the router's own report must be empty as well
drt::check_drc -output_file $build/route_fix_after.rpt
set left [read_markers $build/route_fix_drc.rpt]
set checked [read_markers $build/route_fix_after.rpt]
puts "route fix: [llength $left] violations after, [llength $checked] by the checker"
foreach marker [concat $left $checked] { puts "  $marker" }
if {[llength $left] > 0 || [llength $checked] > 0} {
  puts "route fix: the reroute did not close, nothing written"
  exit 1
}

write_db $build/5_route_fix.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $rc_rules
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_stage "route fix" $started
