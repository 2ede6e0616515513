source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/timing.tcl
set started [clock seconds]
set_thread_count $threads

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/3_place.odb
read_sdc $func_sdc

# scan_en is left free as in placement, so that the shift paths get hold repair.
unset_case_analysis [get_ports scan_en]
# scan_en changes only while the tester waits, so its own setup is left out here.
set_false_path -setup -from [get_ports scan_en]

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
# the placement's setting is stored in the database
set_opt_config -keep_sizing_vt 0
# slack beyond the repair's margin goes back to area and power
set_opt_config -spend_slack 1
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# the tree builder would give the memories a macro tree of their own, clocked far from the
# registers, so their clock gates leave the net until the register tree stands. A memory clock pin
# without a gate of its own leaves the net itself.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set memory_sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    set lib_pin [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
    if {$lib_pin eq "" || ![get_property [lindex $lib_pin 0] is_clock]} continue
    set gate [driver_of [$iterm getNet]]
    if {$gate ne "" && [string match $memory_gate_cells [[$gate getMaster] getName]]} {
      set sink [$gate findITerm CLK]
      [[$gate findITerm GCLK] getNet] setSigType CLOCK
    } else {
      set sink $iterm
    }
    if {[$sink getNet] eq "NULL"} continue
    dict lappend memory_sinks [$inst getName] $sink
    $sink disconnect
  }
}
puts "cts: [llength [concat {*}[dict values $memory_sinks]]] memory clock gates and pins taken off the clock net"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# memories onto the register tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  set at [string first "(core_clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 15}] end] %f:%f early late] != 2} { return "" }
  expr {($early + $late) / 2}
}

# buffers of the tree that run free of any clock gate, each with its clock arrival
set taps {}
set frontier [list [[$block findBTerm core_clk] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      lappend next $output
      lassign [$inst getLocation] x y
      lappend taps [list $x $y [slow_arrival [$inst getName]/Y] $output]
    }
  }
  set frontier $next
}

# each memory takes the nearest free-running net whose arrival, with one buffer, its wire and the
# memory's clock gates, lands about the lead ahead of the registers' mean. The buffer stands at the
# net's driver, so the long wire to the memory never loads the tree.
source /opt/signoff/sdc.tcl
set register_mean [mean_clock_arrival core_clk slow]
set aim [expr {$register_mean - $memory_clock_lead - $memory_buffer_delay - $memory_gate_delay}]
puts [format "cts: registers' mean arrival %.1f ps, memory taps aimed at %.1f ps" $register_mean $aim]
dict for {name iterms} $memory_sinks {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  foreach tap $taps {
    lassign $tap tx ty arrival net
    if {$arrival eq "" || $arrival > $aim || $arrival < $aim - $memory_tap_window} continue
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen $tap
    }
  }
  if {$best eq ""} { error "cts: no free-running net in time for $name" }
  lassign $chosen tx ty arrival net
  set pins {}
  foreach iterm $iterms {
    $iterm connect $net
    set escaped [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend pins [get_pins $escaped]
  }
  set buffer [insert_buffer -buffer_cell $memory_clock_buffer -load_pins $pins \
    -location [list [expr {$tx / 1000.0}] [expr {$ty / 1000.0}]] -buffer_name memory_clock -net_name memory_clock]
  [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
  puts [format "cts: %s on %s (%.1f ps), %.0f um away" $name [$net getName] $arrival [expr {$best / 1000.0}]]
}

# port budgets follow the built tree and its estimated wires
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints
report_stage "cts, before repair" $started

# repair at both corners. Clock inverters stay in the tree. A repair that may swap threshold
# voltages sizes every cell at once, paths that meet included, and took the SLVT share past a
# quarter of the cells. Sizes and buffers come first, and only the paths still short of the margin
# then take SLVT cells.
set_dont_use $repair_dont_use
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_vt_swap
repair_timing -setup -setup_margin $setup_margin -few_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

source $::env(SCRIPTS_DIR)/clock_report.tcl
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage cts $started
write_db $build/4_cts.odb
