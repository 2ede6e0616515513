source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/change.tcl
set change_name eco
set started [clock seconds]
set_thread_count $threads
set base $::env(BASE_DIR)
set patch_file $::env(ECO_PATCH)

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $base/5_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $route_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_layers $route_layer_adjustment

set db [ord::get_db]
set block [ord::get_db_block]

# func mode as signed off: the SDC holds scan_en low
proc func_slack {} {
  set result {}
  foreach corner {slow fast} {
    lappend result [format %.1f [sta::worst_slack -max -corner $corner]] \
      [format %.1f [sta::worst_slack -min -corner $corner]]
  }
  return $result
}

# the base's slack comes from a session of its own, because extraction drops the router's
# patches from the wires it reads, and this database is written out again
set slack_before {}
set timing [open $::env(BASE_SLACK)]
foreach line [split [string trim [read $timing]] "\n"] {
  lappend slack_before [lindex $line 1] [lindex $line 2]
}
close $timing

# base cells, to count what the change adds, removes, resizes and moves
set base_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} continue
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# nets of the clock tree and of the scan chains, read before the patch
# the scan path may run through buffers and inverter pairs left by repair
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]}
}

# the clock port behind a clock net, through gates too
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set root [clock_root $net]
    if {[lindex $root 0] ne "inst"} { return [lindex $root 1] }
    set net [[[[ord::get_db_block] findInst [lindex $root 1]] findITerm CLK] getNet]
  }
  return ""
}

# flops behind a net, through buffers on the scan path
proc scan_loads {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      foreach iterm [$item getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          lappend found $inst
        } elseif {$pin eq "A" && [is_repeater $inst]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc read_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {[set bterm [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
    set chain {}
    set flops [scan_loads [$bterm getNet]]
    while {[llength $flops] == 1 && [llength $chain] < 100000} {
      set flop [lindex $flops 0]
      lappend chain $flop
      set flops [scan_loads [[$flop findITerm QN] getNet]]
    }
    lappend chains $chain
  }
  return $chains
}

set chains [read_chains]
set lengths_before [lmap chain $chains {llength $chain}]
puts "eco: scan chains before: $lengths_before"

# leaf nets of the clock tree by their root
set leaves [dict create]
set seen {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  dict lappend leaves [clock_root $net] $net
}

# inputs that the base leaves unread
set unread {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  if {[llength [[$bterm getNet] getITerms]] == 0} { lappend unread $bterm }
}

# edits. The base holds its tie and port buffer nets dont_touch against repair, which would also
# refuse the patch's connections, so that is lifted until the patch is routed.
set held_nets [lmap net [$block getNets] { if {![$net isDoNotTouch]} continue; $net setDoNotTouch 0; $net getName }]
remove_fillers
global_route -start_incremental

set scan_master [dict create {*}$scan_swap]
set touched [dict create]

# repair may destroy a touched net, so nets are looked up again by name
proc destroy_wires {} {
  global touched
  set block [ord::get_db_block]
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      dict unset touched $name
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set added {}

set new_flops {}
set new_nets [dict create]
set clock_roots [dict create]
set removed 0
set patch [open $patch_file]
foreach line [split [read $patch] "\n"] {
  if {$line eq ""} continue
  switch [lindex $line 0] {
    add {
      lassign $line - kind name master
      if {$kind eq "flop"} { set master [dict get $scan_master $master] }
      set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
      if {$inst eq "NULL"} { error "eco: cannot add $name ($master)" }
      lappend added $inst
      if {$kind eq "flop"} { lappend new_flops $inst }
    }
    net {
      dict set new_nets [lindex $line 1] [odb::dbNet_create $block [lindex $line 1]]
    }
    connect {
      lassign $line - name pin kind source source_pin
      switch $kind {
        net { set net [dict get $new_nets $source] }
        pin { set net [[[$block findInst [db_name $source]] findITerm $source_pin] getNet] }
        port { set net [[$block findBTerm $source] getNet] }
      }
      set iterm [[$block findInst [db_name $name]] findITerm $pin]
      if {$net eq "NULL" || $iterm eq "NULL"} { error "eco: cannot connect $name/$pin to $source $source_pin" }
      touch [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      touch $net
    }
    clock {
      dict set clock_roots [db_name [lindex $line 1]] [lrange $line 2 end]
    }
    remove {
      set inst [$block findInst [db_name [lindex $line 1]]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} { touch [$iterm getNet] }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
close $patch
puts "eco: patch: [llength $added] cells added ([llength $new_flops] flops), $removed removed"

# an input that the change reads gets a port buffer at its pin, as every other input has
set buffer_master [$db findMaster $eco_port_buffer]
foreach bterm $unread {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master eco_input_$name]
  set buffered [odb::dbNet_create $block eco_input_net_$name]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  touch $net
  touch $buffered
  puts "eco: port buffer on [$bterm getName]"
}

# nets left without pins
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# new cells start at the centre of what they connect to
set unplaced [lmap inst $added { if {[$inst isPlaced]} continue; set inst }]
for {set pass 0} {$pass < 8 && [llength $unplaced]} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced]} { lappend points [centre $neighbour] }
      }
    }
    if {[llength $points] == 0} {
      lappend waiting $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} { error "eco: [llength $unplaced] new cells have no placed neighbour" }

# only new and resized cells move: the rest is locked while the placer legalizes
proc legalize {} {
  global base_cells
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $base_cells $name] && [lindex [dict get $base_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
}
legalize

# each new flop joins the nearest leaf net of its own clock branch, and its scan enable
# comes from the nearest flop's
set enables {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] eq "NULL" || $inst in $new_flops} continue
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL"} { lappend enables [list [centre $inst] $net] }
}
set taken [dict create]
foreach flop $new_flops {
  set name [$flop getName]
  set root [dict get $clock_roots $name]
  if {![dict exists $leaves $root]} { error "eco: no clock leaf under $root for $name" }
  set here [centre $flop]
  set best ""
  foreach net [dict get $leaves $root] {
    set sinks [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      centre [$iterm getInst]
    }]
    set x [expr {[tcl::mathop::+ {*}[lmap point $sinks {lindex $point 0}]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $sinks {lindex $point 1}]] / [llength $sinks]}]
    set cost [distance $here [list $x $y]]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  [$flop findITerm CLK] connect $best
  touch $best
  set enable ""
  foreach entry $enables {
    set cost [distance $here [lindex $entry 0]]
    if {$enable eq "" || $cost < $enable_cost} {
      set enable [lindex $entry 1]
      set enable_cost $cost
    }
  }
  [$flop findITerm SE] connect $enable
  touch $enable
  dict set taken $name leaf [$best getName]
}

# scan: each new flop goes between the neighbours of a chain of its own clock where the
# detour is least, never after the last flop
set chain_ports [lmap chain $chains {clock_port [[[lindex $chain 0] findITerm CLK] getNet]}]
foreach flop $new_flops {
  set port [clock_port [[$flop findITerm CLK] getNet]]
  set here [centre $flop]
  set best ""
  for {set index 0} {$index < [llength $chains]} {incr index} {
    if {[lindex $chain_ports $index] ne $port} continue
    set chain [lindex $chains $index]
    for {set position 1} {$position < [llength $chain]} {incr position} {
      set before [centre [lindex $chain $position-1]]
      set after [centre [lindex $chain $position]]
      set cost [expr {[distance $before $here] + [distance $here $after] - [distance $before $after]}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $index $position]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} { error "eco: no scan chain on $port for [$flop getName]" }
  lassign $best index position
  set chain [lindex $chains $index]
  set next [lindex $chain $position]
  set link [[$next findITerm SI] getNet]
  [$flop findITerm SI] connect $link
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  touch $link
  touch [[$flop findITerm QN] getNet]
  lset chains $index [linsert $chain $position $flop]
  dict set taken [$flop getName] chain $index
}
set lengths_after [lmap chain [read_chains] {llength $chain}]
puts "eco: scan chains after: $lengths_after"
global_connect

# the SDC binds its exceptions to the cells that exist when it is read, so it is read again to
# take in the new flops (the held status flags among them)
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# global routes for the edited nets, then timing on them
destroy_wires
global_route -end_incremental
estimate_parasitics -global_routing
report_stage "eco, patched" $started
report_checks -path_delay max -group_path_count 10 -format end

# repair in the flow's view, where scan_en runs free so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_dont_use [concat $dont_use $repair_dont_use]
global_route -start_incremental

# repair is held to the change: new cells, the cells on edited nets and the logic that those
# nets feed up to the next registers. Every other cell is dont_touch while it runs, and no cell
# is moved, since the repair would otherwise resize and move thousands of base cells.
set region [dict create]
foreach inst $added { dict set region [$inst getName] 1 }
set frontier {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { lappend frontier $net }
}
for {set depth 0} {$depth < $eco_repair_depth && [llength $frontier]} {incr depth} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $region [$inst getName]] && $depth > 0} continue
      dict set region [$inst getName] 1
      if {[$iterm isOutputSignal] || [$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
  }
  set frontier $next
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $region [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
puts "eco: repair may change [dict size $region] cells"

repair_design
repair_timing -setup -setup_margin 0 -skip_cell_moves -skip_buffer_removal -skip_gate_cloning -skip_remap \
  -skip_pin_swap -skip_size_down
repair_timing -hold -hold_margin $route_hold_margin -skip_cell_moves -hold_missed_only

# The repair pads only ends that miss. Every register input that the change feeds gets a margin of
# its own: a new register's inputs, and the data and scan inputs of any register on a net that the
# change edited or that a cell of the change drives. A scan stitch into or out of a new register is
# as short as a path gets, and loses a few picoseconds of global-route slack in detailed routing.
set fed_nets [dict create]
foreach name [dict keys $touched] { dict set fed_nets $name 1 }
foreach name [dict keys $region] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { dict set fed_nets [[$output getNet] getName] 1 }
  }
}
set fed_inputs {}
foreach flop $new_flops {
  foreach pin_name {SI D} {
    set iterm [$flop findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set fed_inputs [$flop getName]/$pin_name $iterm }
  }
}
foreach name [dict keys $fed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name ni {SI D} || ![$iterm isInputSignal] || [[$iterm getInst] findITerm CLK] eq "NULL"} continue
    dict set fed_inputs [[$iterm getInst] getName]/$pin_name $iterm
  }
}
puts "eco: [dict size $fed_inputs] register inputs fed by the change"
foreach {name iterm} $fed_inputs {
  set slack [get_property [sta::db_to_sta_pin $iterm] slack_min]
  if {$slack >= $eco_hold_margin} continue
  set flop [$iterm getInst]
  set kept [expr {[$flop isDoNotTouch] && $flop ni $held}]
  $flop setDoNotTouch 0
  insert_buffer -buffer_cell $eco_hold_buffer -load_pins [sta::db_to_sta_pin $iterm] \
    -buffer_name eco_hold -net_name eco_hold_net
  if {$kept} { $flop setDoNotTouch 1 }
  puts [format "eco: hold buffer before %s, slack %.1f ps" $name $slack]
}
foreach inst $held { $inst setDoNotTouch 0 }
legalize

# nets of every cell that is new, resized or moved are routed again
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name]} {
    lassign [dict get $base_cells $name] master location orient
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} { touch [$iterm getNet] }
  }
}
destroy_wires
global_route -end_incremental
report_stage "eco, repaired" $started

set rerouted [dict size $touched]
route_touched

# fill and supplies
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { $net setDoNotTouch 1 }
}
filler_placement $fill_cells
global_connect
check_placement

# the routed hold fix of the base flow follows in sessions of its own (flow/hold_pins.tcl, then
# flow/reroute.tcl), since the global-route estimate of the shortest paths' hold slack can be over
# 10 ps better than the routed wires give
set build $::env(BUILD_DIR)
write_db $build/5_1_route.odb

# counts against the base
set cells_added 0
set cells_resized 0
set cells_moved 0
set now [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} continue
  set name [$inst getName]
  dict set now $name 1
  if {![dict exists $base_cells $name]} {
    incr cells_added
    continue
  }
  lassign [dict get $base_cells $name] base_master location orient
  if {$base_master ne $master} { incr cells_resized }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr cells_moved }
}
set cells_removed [llength [lmap name [dict keys $base_cells] {
  if {[dict exists $now $name]} continue
  set name
}]]

# timing after the change route, before the routed hold fix, in func mode on extracted wires
set_case_analysis 0 [get_ports scan_en]
extract_parasitics -for_timing -ext_model_file $rc_rules
set slack_after [func_slack]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

set report [open $build/eco_report.txt w]
out $report "cells added $cells_added, removed $cells_removed, resized $cells_resized, moved $cells_moved"
out $report "nets rerouted $rerouted"
foreach flop $new_flops {
  set name [$flop getName]
  out $report "flop $name: clock leaf [dict get $taken $name leaf], scan chain [dict get $taken $name chain]"
}
out $report "scan chain lengths before: $lengths_before"
out $report "scan chain lengths after:  $lengths_after"
foreach label {before {after the change route}} slack [list $slack_before $slack_after] {
  lassign $slack slow_setup slow_hold fast_setup fast_hold
  out $report "func slack $label (ps): setup slow $slow_setup, fast $fast_setup; hold slow $slow_hold, fast $fast_hold"
}
close $report
report_stage "eco" $started

if {$cells_added > $eco_added_limit || $cells_moved > $eco_moved_limit} {
  error "eco: over the budget of $eco_added_limit added and $eco_moved_limit moved cells"
}
