source $::env(FLOW_DIR)/settings.tcl
read_db $build/2_floorplan.odb

# the platform gives the top metals no resistance
set tech [ord::get_db_tech]
foreach layer {M8 M9} { [$tech findLayer $layer] setResistance $grid_top_sheet_resistance }
[$tech findLayer V8] setResistance [[$tech findLayer V7] getResistance]

# current estimate
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $grid_memory_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $grid_memory_power $master]
  } elseif {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP}} {
    lappend taps $inst
  }
}
if {[llength $taps] == 0} { error "grid check: no taps to carry the cells' current" }
foreach inst $taps { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$grid_cell_power / [llength $taps]}] }
set_pdnsim_net_voltage -net VDD -voltage $grid_supply
set_pdnsim_net_voltage -net VSS -voltage 0

set failed 0
foreach {net level} [list VDD $grid_supply VSS 0] {
  analyze_power_grid -net $net -voltage_file $build/grid_$net.csv
  set worst 0.0
  set where {}
  set csv [open $build/grid_$net.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    if {![string is double -strict $volts]} { error "grid check: unread line '$line'" }
    set drop [expr {abs($volts - $level)}]
    if {$drop > $worst} { set worst $drop; set where "$instance at $x, $y" }
  }
  close $csv
  set verdict [expr {$worst <= $grid_drop_limit ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} { set failed 1 }
  puts [format "grid check: %s worst drop %.1f mV (%.2f%%, limit %.1f mV) at %s: %s" $net [expr {$worst * 1000}] \
    [expr {100 * $worst / $grid_supply}] [expr {$grid_drop_limit * 1000}] $where $verdict]
}
if {$failed} { exit 1 }
