# procedures shared by the all-layer change and the metal-only stepping, which set change_name

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc plain {name} { string map {\\ {}} $name }

# the clock gate or port behind a clock net, through the tree's buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} { return [list inst [plain [$inst getName]]] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# The database names a register read from the netlist with its brackets escaped, and the DEF and
# the parasitics keep them so. A new register named with bare brackets loses its parasitics in
# sign-off, so its name is written the same way.
proc db_name {name} {
  if {[string first "\\\[" $name] >= 0} { return $name }
  string map {[ \\[ ] \\]} $name
}

proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

proc count_markers {file} {
  set count 0
  set report [open $file]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} { incr count }
  }
  close $report
  return $count
}

# Detailed route of the touched nets on the route stage's layers, since with M1 the router restarts
# on the whole die and leaves the destroyed nets open. A pin that the router cannot reach on an
# untouched net stops it (DRT-1231): that net's wire goes too and the route runs again, as it does
# while violations are left. A violation, a checker marker or a touched net without wire after the
# last attempt fails the change before anything is written.
proc route_touched {} {
  global change_name route_layers eco_route_attempts eco_route_time_limit block touched
  lassign [split $route_layers -] bottom_layer top_layer
  set drc_report $::env(BUILD_DIR)/eco_route_drc.rpt
  set markers 0
  for {set attempt 1} {$attempt <= $eco_route_attempts} {incr attempt} {
    if {[catch {detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
                  -droute_time_limit $eco_route_time_limit -verbose 1} message]} {
      puts "$change_name: detailed route stopped: $message"
      if {![string match *DRT-1231* $message] || $attempt == $eco_route_attempts} {
        error "$change_name: detailed route failed"
      }
      foreach item [regexp -all -inline {net ([^ ,]+)} $message] {
        set net [$block findNet [lindex $item 1]]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          touch $net
        }
      }
      continue
    }
    set markers [count_markers $drc_report]
    puts "$change_name: route $attempt leaves $markers violations"
    if {$markers == 0} break
  }

  # the checker over the whole die, where the new wires meet the base's
  set check_report $::env(BUILD_DIR)/eco_route_check.rpt
  drt::check_drc -output_file $check_report
  set checked [count_markers $check_report]

  # touched nets left unrouted
  set open 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr open }
  }
  puts "$change_name: routed, $markers violations, $checked checker markers, $open touched nets without wire"
  if {$markers > 0 || $checked > 0 || $open > 0} {
    error "$change_name: $markers violations, $checked checker markers and $open open nets left, nothing written"
  }
}

# a line of the change's report, echoed to the log
proc out {channel line} {
  global change_name
  puts $channel $line
  puts "$change_name: $line"
}
