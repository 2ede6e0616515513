source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/change.tcl
set change_name stepping
set started [clock seconds]
set_thread_count $threads
set base $::env(BASE_DIR)
set patch_file $::env(ECO_PATCH)

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $base/5_route.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $route_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_layers $route_layer_adjustment

set db [ord::get_db]
set block [ord::get_db_block]

# base cells, fill included, to show that none is added, moved, resized or removed
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# function and drive of a cell, its threshold voltage aside
proc function_of {master} {
  if {![regexp {^([A-Z0-9]+?)(x[0-9a-zA-Z]+)_ASAP7_75t_(L|SL|R)$} $master - function drive]} {
    error "stepping: cannot read the cell $master"
  }
  list $function $drive
}

# free spares: gates by function, flip-flops by the clock branch that they sit on, tie nets
set free_gates [dict create]
set free_flops [dict create]
set tie_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_pattern $name]} continue
  set master [[$inst getMaster] getName]
  if {[string match $spare_tie_cell $master]} {
    lappend tie_nets [list [centre $inst] [[$inst findITerm L] getNet]]
  } elseif {$master eq $spare_flop_cell} {
    dict lappend free_flops [clock_root [[$inst findITerm CLK] getNet]] $inst
  } else {
    dict lappend free_gates [lindex [function_of $master] 0] $inst
  }
}
puts "stepping: free spares: [llength [concat {*}[dict values $free_gates]]] gates,\
  [llength [concat {*}[dict values $free_flops]]] flip-flops on [dict size $free_flops] branches, [llength $tie_nets] tie cells"

# the patch
set added [dict create]
set new_nets {}
set connections {}
set clock_roots [dict create]
set removed {}
set patch [open $patch_file]
foreach line [split [read $patch] "\n"] {
  if {$line eq ""} continue
  switch [lindex $line 0] {
    add { dict set added [lindex $line 2] [list [lindex $line 1] [lindex $line 3]] }
    net { lappend new_nets [lindex $line 1] }
    connect { lappend connections [lrange $line 1 end] }
    clock { dict set clock_roots [lindex $line 1] [lrange $line 2 end] }
    remove { lappend removed [lindex $line 1] }
  }
}
close $patch
puts "stepping: patch: [dict size $added] cells, [llength $new_nets] nets, [llength $connections] pins, [llength $removed] base cells unused"

# a new register's output net is the spare's own output net, which already carries its scan stitch
set aliases [dict create]
foreach connection $connections {
  lassign $connection name pin kind source
  if {[dict exists $added $name] && [lindex [dict get $added $name] 0] eq "flop" && $kind eq "net"} {
    if {$pin in {QN Q}} { dict set aliases $source $name }
  }
}

# the patch's nets: new nets by name, base nets by their driver, each with its patch cells and
# base cells
set members [dict create]
foreach connection $connections {
  lassign $connection name pin kind source source_pin
  switch $kind {
    net { dict lappend members new:$source $name }
    pin {
      dict lappend members base:$source/$source_pin $name
      if {![dict exists $added $source]} { dict lappend members base:$source/$source_pin $source }
    }
    port { error "stepping: $name/$pin would load the port $source, not its buffer" }
  }
}

# neighbours of each patch cell, each net weighing 1/(pins - 1) on every pair of its pins
set neighbours [dict create]
dict for {net names} $members {
  set names [lsort -unique $names]
  if {[llength $names] < 2} continue
  set weight [expr {1.0 / ([llength $names] - 1)}]
  foreach name $names {
    if {![dict exists $added $name]} continue
    foreach other $names {
      if {$other ne $name} { dict lappend neighbours $name [list $other $weight] }
    }
  }
}
set fixed [dict create]
dict for {name items} $neighbours {
  foreach item $items {
    set other [lindex $item 0]
    if {[dict exists $added $other] || [dict exists $fixed $other]} continue
    set inst [$block findInst [db_name $other]]
    if {$inst eq "NULL"} { error "stepping: no base cell $other" }
    dict set fixed $other [centre $inst]
  }
}

# ideal places: each patch cell at the weighted mean of its neighbours, the base cells held, solved
# by repeated averaging
set core [$block getCoreArea]
set ideal [dict create]
foreach name [dict keys $added] {
  dict set ideal $name [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
}
proc place_of {name} {
  global fixed ideal
  if {[dict exists $fixed $name]} { return [dict get $fixed $name] }
  return [dict get $ideal $name]
}
for {set round 0} {$round < $stepping_place_rounds} {incr round} {
  foreach name [dict keys $added] {
    if {![dict exists $neighbours $name]} continue
    set sx 0.0
    set sy 0.0
    set sw 0.0
    foreach item [dict get $neighbours $name] {
      lassign $item other weight
      lassign [place_of $other] x y
      set sx [expr {$sx + $weight * $x}]
      set sy [expr {$sy + $weight * $y}]
      set sw [expr {$sw + $weight}]
    }
    dict set ideal $name [list [expr {$sx / $sw}] [expr {$sy / $sw}]]
  }
}

proc candidates {name} {
  global added free_gates free_flops clock_roots
  lassign [dict get $added $name] kind master
  if {$kind eq "flop"} {
    set root [dict get $clock_roots $name]
    if {![dict exists $free_flops $root]} { return {} }
    return [dict get $free_flops $root]
  }
  set function [lindex [function_of $master] 0]
  if {![dict exists $free_gates $function]} { return {} }
  return [dict get $free_gates $function]
}

# wire of a patch cell on a spare to its neighbours where they stand (a neighbour not yet mapped at
# its ideal place), and a spare of another drive than the patch's costs as much as this much more wire
set assigned [dict create]
set drive_penalty [expr {round($stepping_drive_penalty * [$block getDbUnitsPerMicron])}]
proc wire_cost {name inst} {
  global neighbours assigned
  set here [centre $inst]
  set cost 0.0
  if {![dict exists $neighbours $name]} { return 0 }
  foreach item [dict get $neighbours $name] {
    lassign $item other weight
    if {[dict exists $assigned $other]} {
      set there [centre [dict get $assigned $other]]
    } else {
      set there [place_of $other]
    }
    set cost [expr {$cost + $weight * [distance $here $there]}]
  }
  return $cost
}

proc choose {name} {
  global added drive_penalty
  set drive [lindex [function_of [lindex [dict get $added $name] 1]] 1]
  set best ""
  foreach inst [candidates $name] {
    set cost [wire_cost $name $inst]
    if {[lindex [function_of [[$inst getMaster] getName]] 1] ne $drive} { set cost [expr {$cost + $drive_penalty}] }
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  return $best
}

proc take {name inst} {
  global assigned added free_gates free_flops clock_roots
  dict set assigned $name $inst
  if {[lindex [dict get $added $name] 0] eq "flop"} {
    set root [dict get $clock_roots $name]
    dict set free_flops $root [lsearch -all -inline -not -exact [dict get $free_flops $root] $inst]
  } else {
    set function [lindex [function_of [[$inst getMaster] getName]] 0]
    dict set free_gates $function [lsearch -all -inline -not -exact [dict get $free_gates $function] $inst]
  }
}

proc give_back {name} {
  global assigned added free_gates free_flops clock_roots
  set inst [dict get $assigned $name]
  dict unset assigned $name
  if {[lindex [dict get $added $name] 0] eq "flop"} {
    dict lappend free_flops [dict get $clock_roots $name] $inst
  } else {
    dict lappend free_gates [lindex [function_of [[$inst getMaster] getName]] 0] $inst
  }
}

# mapping: registers first, then gates of the scarcest functions, each to the spare of its function
# (registers: of its clock branch) with the least wire; then each cell moves to a free spare with
# less wire while that helps
set order {}
foreach name [dict keys $added] {
  set supply [llength [candidates $name]]
  if {$supply == 0} { error "stepping: no free spare for $name ([dict get $added $name])" }
  set demand 0
  foreach other [dict keys $added] {
    if {[lindex [dict get $added $other] 1] eq [lindex [dict get $added $name] 1]} { incr demand }
  }
  set rank [expr {[lindex [dict get $added $name] 0] eq "flop" ? 2.0 : double($demand) / $supply}]
  lappend order [list $name $rank]
}
foreach entry [lsort -real -decreasing -index 1 $order] {
  set name [lindex $entry 0]
  set inst [choose $name]
  if {$inst eq ""} { error "stepping: no free spare left for $name ([dict get $added $name])" }
  take $name $inst
}
proc total_wire {} {
  global assigned
  set total 0.0
  dict for {name inst} $assigned { set total [expr {$total + [wire_cost $name $inst]}] }
  expr {$total / 2000.0}
}
puts [format "stepping: mapped, %.0f um of wire between neighbours" [total_wire]]
for {set pass 0} {$pass < $stepping_mapping_passes} {incr pass} {
  set moved 0
  foreach name [dict keys $added] {
    set now [dict get $assigned $name]
    set before [wire_cost $name $now]
    give_back $name
    set inst [choose $name]
    if {$inst ne $now && [wire_cost $name $inst] < $before} {
      take $name $inst
      incr moved
    } else {
      take $name $now
    }
  }
  puts [format "stepping: mapping pass %d moved %d cells, %.0f um of wire" $pass $moved [total_wire]]
  if {$moved == 0} break
}

# edits. The base holds its spares, ties and port buffers dont_touch against repair; that is lifted
# while the patch is wired and put back on all that it did not use.
set held_cells [lmap inst [$block getInsts] { if {![$inst isDoNotTouch]} continue; set inst }]
set held_nets [lmap net [$block getNets] { if {![$net isDoNotTouch]} continue; $net setDoNotTouch 0; $net getName }]
foreach inst $held_cells { $inst setDoNotTouch 0 }
global_route -start_incremental

set touched [dict create]

proc inst_of {name} {
  global assigned block
  if {[dict exists $assigned $name]} { return [dict get $assigned $name] }
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} { error "stepping: no cell $name" }
  return $inst
}

set nets [dict create]
foreach name $new_nets {
  if {[dict exists $aliases $name]} {
    set flop [dict get $assigned [dict get $aliases $name]]
    dict set nets $name [[$flop findITerm QN] getNet]
  } else {
    dict set nets $name [odb::dbNet_create $block $name]
  }
}

foreach connection $connections {
  lassign $connection name pin kind source source_pin
  switch $kind {
    net { set net [dict get $nets $source] }
    pin { set net [[[inst_of $source] findITerm $source_pin] getNet] }
  }
  set iterm [[inst_of $name] findITerm $pin]
  if {$net eq "NULL" || $iterm eq "NULL"} { error "stepping: cannot connect $name/$pin to $source $source_pin" }
  if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [$net getName]} continue
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# base cells that the patch no longer uses stay in place: their outputs open, and each input on its
# net while that still has a driver, else on the nearest spare tie cell
proc nearest_tie {inst} {
  global tie_nets
  set here [centre $inst]
  set best ""
  foreach entry $tie_nets {
    set cost [distance $here [lindex $entry 0]]
    if {$best eq "" || $cost < $best} {
      set best $cost
      set net [lindex $entry 1]
    }
  }
  return $net
}

set unused {}
foreach name $removed {
  set inst [inst_of $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
  lappend unused $inst
}
set tied 0
foreach inst $unused {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[driver_of $net] ne "" || [llength [$net getBTerms]]} continue
    touch $net
    $iterm disconnect
    set tie [nearest_tie $inst]
    $iterm connect $tie
    touch $tie
    incr tied
  }
}

# used spares that implement a register take its name, which the constraints, crossings and the
# equivalence proof know it by
set renamed {}
dict for {name inst} $assigned {
  if {[lindex [dict get $added $name] 0] ne "flop"} continue
  lappend renamed [list [$inst getName] $name]
  $inst rename [db_name $name]
}

# nets left without pins go; every other touched net has exactly one driver
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
    continue
  }
  set drivers [llength [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]]
  incr drivers [llength [lmap bterm [$net getBTerms] { if {[$bterm getIoType] ne "INPUT"} continue; set bterm }]]
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - $drivers}]
  if {$drivers == 0 && $loads == 0} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    odb::dbNet_destroy $net
    dict unset touched $name
  } elseif {$drivers != 1} {
    error "stepping: net $name has $drivers drivers and $loads loads"
  }
}
global_connect

proc destroy_wires {} {
  global touched
  set block [ord::get_db_block]
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
destroy_wires
global_route -end_incremental
estimate_parasitics -global_routing
# the constraints bind their exceptions to the registers that exist, the renamed spares among them,
# and their port budgets to the tree as timed
read_constraints
report_stage "stepping, mapped" $started

# hold: a register's data or scan input that the patch feeds and that misses the margin at either
# corner gets the nearest free spare delay cell or buffer in front of it. Nothing else may be added,
# so this is the only repair.
set patched_inputs {}
set hold_inputs {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] findITerm CLK] eq "NULL"} continue
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name eq "D"} { lappend patched_inputs $iterm }
    if {$pin_name in {D SI}} { lappend hold_inputs $iterm }
  }
}

# The patch also loads base nets, and the base paths through them slow down. The setup search
# watches the patched register inputs and the data inputs of the registers that the base drivers of
# the touched nets feed.
set watched_inputs $patched_inputs
set base_drivers {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set inst_name [[$driver getInst] getName]
  if {![dict exists $base_cells $inst_name] || [string match $spare_pattern $inst_name]} continue
  lappend base_drivers [sta::db_to_sta_pin $driver]
}
set seen [dict create]
foreach iterm $patched_inputs { dict set seen $iterm 1 }
if {[llength $base_drivers]} {
  foreach pin [get_fanout -from $base_drivers -endpoints_only -flat] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "D"} continue
    if {[[$iterm getInst] findITerm CLK] eq "NULL" || [dict exists $seen $iterm]} continue
    dict set seen $iterm 1
    lappend watched_inputs $iterm
  }
}
puts "stepping: [llength $patched_inputs] patched register inputs, [llength $watched_inputs] watched with the base\
  paths that the patch loads from [llength $base_drivers] base drivers"

# setup: a patch gate on the worst path into a patched register input moves to another free spare of
# its function when that gains slack there and loses none on the worst watched input. Only wires
# change, and a trial that does not gain is taken back.
proc move_spare {name to} {
  global assigned
  set from [dict get $assigned $name]
  foreach iterm [$from getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    touch $net
    $iterm disconnect
    set other [$to findITerm $pin]
    if {[$other getNet] ne "NULL"} {
      touch [$other getNet]
      $other disconnect
    }
    $other connect $net
  }
  set tie [nearest_tie $from]
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $tie }
  }
  touch $tie
  give_back $name
  take $name $to
}

proc route_estimate {} {
  destroy_wires
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

proc slack_of {iterm} {
  get_property [sta::db_to_sta_pin $iterm] slack_max
}

proc worst_patched {} {
  global watched_inputs
  set worst ""
  foreach iterm $watched_inputs {
    set slack [slack_of $iterm]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# patch cells by the spare that now implements them
proc patch_cell_of {inst} {
  global assigned added
  dict for {name spare} $assigned {
    if {$spare eq $inst && [lindex [dict get $added $name] 0] ne "flop"} { return $name }
  }
  return ""
}

# a chain of patch gates that stands away from its path cannot be shortened one gate at a time, since
# each move alone lengthens the wire on one side. The gates on the worst path are therefore tried
# together, each on the free spare of its function nearest its share of the line from the path's
# start to its end, and kept if the worst patched input gains.
proc move_chain {} {
  global patched_inputs block assigned moves trials
  set iterm [lindex [lsort -real -index 1 [lmap pin $patched_inputs { list $pin [slack_of $pin] }]] 0 0]
  set worst [worst_patched]
  set path_end [lindex [find_timing_paths -to [sta::db_to_sta_pin $iterm] -path_delay max -corner slow] 0]
  set insts [lmap pin [[$path_end path] pins] { $block findInst [get_full_name [$pin instance]] }]
  set chain {}
  foreach inst [lreverse $insts] {
    set name [patch_cell_of $inst]
    if {$name ne "" && $name ni $chain} { lappend chain $name }
  }
  if {[llength $chain] < 2} { return 0 }
  set first [lsearch -exact $insts [dict get $assigned [lindex $chain 0]]]
  set start [lindex $insts [expr {min($first + 1, [llength $insts] - 1)}]]
  if {$start eq "NULL"} { return 0 }
  lassign [centre $start] start_x start_y
  lassign [centre [$iterm getInst]] end_x end_y
  set before [dict create]
  set step 0
  foreach name $chain {
    incr step
    set share [expr {double($step) / ([llength $chain] + 1)}]
    set aim [list [expr {$start_x + $share * ($end_x - $start_x)}] [expr {$start_y + $share * ($end_y - $start_y)}]]
    set options [lsort -real -index 0 [lmap spare [candidates $name] { list [distance $aim [centre $spare]] $spare }]]
    if {$options eq ""} continue
    dict set before $name [dict get $assigned $name]
    move_spare $name [lindex $options 0 1]
  }
  route_estimate
  incr trials
  if {[worst_patched] > $worst + 1.0} {
    incr moves [dict size $before]
    puts [format "stepping: chain of %d gates moved together, %.1f to %.1f ps at %s" [dict size $before] $worst \
      [worst_patched] [[$iterm getInst] getName]]
    return 1
  }
  foreach name [lreverse [dict keys $before]] { move_spare $name [dict get $before $name] }
  route_estimate
  return 0
}

# A patch gate or register of x1 drive that feeds loads far from it is slow on the long wire, and so is
# the path through it; so is a base net that the patch extends to far spares. Each net of the worst
# watched path that a used spare drives or that the patch touched, with loads more than
# stepping_buffer_distance from its driver, is tried with the nearest free spare buffer of each drive
# beside the driver, taking over the far loads; the best trial is kept if the worst watched input
# gains, and every other trial is taken back.
set setup_spares {}
proc wire_buffer {buffer net loads} {
  set saved [list [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]]
  set out [odb::dbNet_create [ord::get_db_block] [$buffer getName]_net]
  foreach pin {A Y} old $saved {
    set iterm [$buffer findITerm $pin]
    if {$old ne "NULL"} {
      touch $old
      $iterm disconnect
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  touch $net
  touch $out
  return $saved
}
proc unwire_buffer {buffer net loads saved} {
  set out [[$buffer findITerm Y] getNet]
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  foreach pin {A Y} old $saved {
    set iterm [$buffer findITerm $pin]
    $iterm disconnect
    if {$old ne "NULL"} { $iterm connect $old }
  }
  if {[$out getWire] ne "NULL"} { odb::dbWire_destroy [$out getWire] }
  dict unset ::touched [$out getName]
  odb::dbNet_destroy $out
}
proc buffer_far_loads {} {
  global watched_inputs block assigned free_gates setup_spares moves trials stepping_buffer_distance touched
  set reach [expr {round($stepping_buffer_distance * [$block getDbUnitsPerMicron])}]
  set used [dict create]
  foreach inst [dict values $assigned] { dict set used [$inst getName] 1 }
  set iterm [lindex [lsort -real -index 1 [lmap pin $watched_inputs { list $pin [slack_of $pin] }]] 0 0]
  set path_end [lindex [find_timing_paths -to [sta::db_to_sta_pin $iterm] -path_delay max -corner slow] 0]
  set drivers {}
  foreach pin [[$path_end path] pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || ![$db_pin isOutputSignal]} continue
    if {[$db_pin getNet] eq "NULL"} continue
    if {![dict exists $used [[$db_pin getInst] getName]] && ![dict exists $touched [[$db_pin getNet] getName]]} continue
    if {$db_pin ni $drivers} { lappend drivers $db_pin }
  }
  set kept 0
  foreach driver $drivers {
    set net [$driver getNet]
    set here [centre [$driver getInst]]
    set far {}
    foreach load [$net getITerms] {
      if {$load eq $driver || ![$load isInputSignal]} continue
      if {[distance $here [centre [$load getInst]]] > $reach} { lappend far $load }
    }
    if {![llength $far] || ![dict exists $free_gates BUF]} continue
    # the nearest free buffer of each drive
    set nearest [dict create]
    foreach spare [dict get $free_gates BUF] {
      set master [[$spare getMaster] getName]
      set cost [distance $here [centre $spare]]
      if {![dict exists $nearest $master] || $cost < [lindex [dict get $nearest $master] 1]} {
        dict set nearest $master [list $spare $cost]
      }
    }
    set worst [worst_patched]
    set best ""
    foreach entry [dict values $nearest] {
      set spare [lindex $entry 0]
      set saved [wire_buffer $spare $net $far]
      route_estimate
      incr trials
      set gain [expr {[worst_patched] - $worst}]
      if {$gain > 1.0 && ($best eq "" || $gain > $best_gain)} {
        set best $spare
        set best_gain $gain
      }
      unwire_buffer $spare $net $far $saved
      route_estimate
    }
    if {$best eq ""} continue
    set saved [wire_buffer $best $net $far]
    set old_out [lindex $saved 1]
    if {$old_out ne "NULL" && ![llength [$old_out getITerms]]} {
      dict unset ::touched [$old_out getName]
      odb::dbNet_destroy $old_out
    }
    route_estimate
    dict set free_gates BUF [lsearch -all -inline -not -exact [dict get $free_gates BUF] $best]
    lappend setup_spares [list [$best getName] [$net getName] [llength $far]]
    incr moves
    incr kept
    puts [format "stepping: spare %s (%s) buffers net %s, far loads %d, %.1f to %.1f ps at %s" [$best getName] \
      [[$best getMaster] getName] [$net getName] [llength $far] $worst [worst_patched] [[$iterm getInst] getName]]
  }
  return $kept
}

global_route -start_incremental
set moves 0
set trials 0
set worst_before [worst_patched]

for {set round 0} {$round < $stepping_setup_rounds} {incr round} {
  set gained [move_chain]
  set ends [lsort -real -index 1 [lmap iterm $patched_inputs { list $iterm [slack_of $iterm] }]]
  foreach entry [lrange $ends 0 [expr {$stepping_setup_ends - 1}]] {
    lassign $entry iterm
    set path_end [lindex [find_timing_paths -to [sta::db_to_sta_pin $iterm] -path_delay max -corner slow] 0]
    set path_pins [[$path_end path] pins]
    set cells {}
    foreach pin $path_pins {
      set name [patch_cell_of [$block findInst [get_full_name [$pin instance]]]]
      if {$name ne "" && $name ni $cells} { lappend cells $name }
    }
    foreach name $cells {
      # the aim is midway between the cell's driver and load on the path, which runs from the end back
      set insts [lmap pin $path_pins { $block findInst [get_full_name [$pin instance]] }]
      set first [lsearch -exact $insts [dict get $assigned $name]]
      set last [lsearch -exact -all $insts [dict get $assigned $name]]
      set load [lindex $insts [expr {max($first - 1, 0)}]]
      set driver [lindex $insts [expr {min([lindex $last end] + 1, [llength $insts] - 1)}]]
      lassign [centre $load] load_x load_y
      lassign [centre $driver] driver_x driver_y
      set aim [list [expr {($load_x + $driver_x) / 2}] [expr {($load_y + $driver_y) / 2}]]
      set options [lsort -integer -index 0 [lmap spare [candidates $name] { list [distance $aim [centre $spare]] $spare }]]
      foreach option [lrange $options 0 [expr {$stepping_setup_candidates - 1}]] {
        set end_slack [slack_of $iterm]
        set worst [worst_patched]
        set now [dict get $assigned $name]
        move_spare $name [lindex $option 1]
        route_estimate
        incr trials
        if {[slack_of $iterm] > $end_slack + 1.0 && [worst_patched] >= min($worst, [slack_of $iterm])} {
          incr moves
          incr gained
          puts [format "stepping: %s to %s, %.1f to %.1f ps at %s" $name [[lindex $option 1] getName] $end_slack \
            [slack_of $iterm] [[$iterm getInst] getName]]
          break
        }
        move_spare $name $now
        route_estimate
      }
    }
  }
  incr gained [buffer_far_loads]
  if {$gained == 0} break
}
destroy_wires
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "stepping: setup search, %d moves in %d trials, worst watched input %.1f to %.1f ps at the global route" \
  $moves $trials $worst_before [worst_patched]]
report_stage "stepping, setup" $started

set hold_spares {}
for {set round 0} {$round < $stepping_hold_rounds} {incr round} {
  set short {}
  foreach iterm $hold_inputs {
    set pin [sta::db_to_sta_pin $iterm]
    set slack [get_property $pin slack_min]
    if {$slack >= $stepping_hold_margin} continue
    if {[get_property $pin slack_max] < $stepping_hold_setup_room} {
      puts [format "stepping: %s/%s misses hold by %.1f ps but has no setup room" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $slack]
      continue
    }
    lappend short [list $iterm $slack]
  }
  if {![llength $short]} break
  global_route -start_incremental
  foreach entry $short {
    lassign $entry iterm slack
    set inst [$iterm getInst]
    set best ""
    foreach function $stepping_hold_cells {
      if {![dict exists $free_gates $function]} continue
      foreach spare [dict get $free_gates $function] {
        set cost [distance [centre $inst] [centre $spare]]
        if {$best eq "" || $cost < $best_cost} {
          set best $spare
          set best_cost $cost
          set best_function $function
        }
      }
      if {$best ne ""} break
    }
    if {$best eq ""} { error "stepping: no free spare delay cell for [$inst getName]" }
    dict set free_gates $best_function [lsearch -all -inline -not -exact [dict get $free_gates $best_function] $best]
    set net [$iterm getNet]
    set delayed [odb::dbNet_create $block [$best getName]_net]
    touch [[$best findITerm A] getNet]
    [$best findITerm A] disconnect
    [$best findITerm A] connect $net
    [$best findITerm Y] connect $delayed
    $iterm disconnect
    $iterm connect $delayed
    touch $net
    touch $delayed
    lappend hold_spares [list [$best getName] [$inst getName]/[[$iterm getMTerm] getName] $slack]
    puts [format "stepping: spare %s before %s/%s, hold slack %.1f ps" [$best getName] [$inst getName] \
      [[$iterm getMTerm] getName] $slack]
  }
  destroy_wires
  global_route -end_incremental
  estimate_parasitics -global_routing
}
report_stage "stepping, hold" $started
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

set rerouted [dict size $touched]
route_touched
global_connect
check_placement
set used [dict create]
foreach inst [dict values $assigned] { dict set used [$inst getName] 1 }
foreach entry $hold_spares { dict set used [lindex $entry 0] 1 }
foreach entry $setup_spares { dict set used [lindex $entry 0] 1 }
foreach inst $held_cells {
  if {![dict exists $used [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { $net setDoNotTouch 1 }
}

set build $::env(BUILD_DIR)
write_db $build/5_route.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# counts against the base: a renamed spare counts as one cell removed and one added
set cells_added 0
set cells_resized 0
set cells_moved 0
set now [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set now $name 1
  if {![dict exists $base_cells $name]} {
    incr cells_added
    continue
  }
  lassign [dict get $base_cells $name] master location orient
  if {$master ne [[$inst getMaster] getName]} { incr cells_resized }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr cells_moved }
}
set cells_removed [llength [lmap name [dict keys $base_cells] { if {[dict exists $now $name]} continue; set name }]]

set report [open $build/eco_report.txt w]
out $report "cells added $cells_added, removed $cells_removed, resized $cells_resized, moved $cells_moved"
out $report "spares used [expr {[dict size $assigned] + [llength $hold_spares] + [llength $setup_spares]}], registers renamed [llength $renamed]"
out $report "nets rerouted $rerouted"
foreach pair [lsort -index 1 $renamed] {
  lassign $pair spare name
  lassign [centre [dict get $assigned $name]] x y
  lassign [dict get $ideal $name] ideal_x ideal_y
  out $report [format "register %s: spare %s at %.2f %.2f, %.1f um from its ideal place %.2f %.2f" $name $spare \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {[distance [list $x $y] [list $ideal_x $ideal_y]] / 1000.0}] \
    [expr {$ideal_x / 1000.0}] [expr {$ideal_y / 1000.0}]]
}
dict for {name inst} [lsort -stride 2 -index 0 $assigned] {
  if {[lindex [dict get $added $name] 0] eq "flop"} continue
  lassign [centre $inst] x y
  lassign [dict get $ideal $name] ideal_x ideal_y
  out $report [format "cell %s (%s): spare %s (%s) at %.2f %.2f, %.1f um from its ideal place %.2f %.2f" $name \
    [lindex [dict get $added $name] 1] [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] \
    [expr {$y / 1000.0}] [expr {[distance [list $x $y] [list $ideal_x $ideal_y]] / 1000.0}] \
    [expr {$ideal_x / 1000.0}] [expr {$ideal_y / 1000.0}]]
}
foreach entry $setup_spares {
  out $report [format "setup: spare %s buffers net %s, far loads %d" {*}$entry]
}
foreach entry $hold_spares {
  out $report [format "hold: spare %s before %s, slack %.1f ps" {*}$entry]
}
foreach inst $unused {
  out $report "unused base cell [$inst getName] ([[$inst getMaster] getName]) stays placed"
}
out $report "inputs of unused cells tied: $tied"
close $report
report_stage "stepping" $started

if {$cells_moved > 0 || $cells_resized > 0 || $cells_removed > [llength $renamed] || $cells_added > [llength $renamed]} {
  error "stepping: the change is not metal-only"
}
