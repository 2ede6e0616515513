source $::env(FLOW_DIR)/settings.tcl
set_thread_count $threads
set out $::env(CLASS_DIR)
file mkdir $out

# one corner a session, as sign-off times them
set corner [expr {[info exists ::env(CLASS_CORNER)] ? $::env(CLASS_CORNER) : "slow"}]
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty $lib }

# CLASS_NETLIST times a synthesized netlist instead of the layout, with ideal clocks and no wires,
# so that two syntheses of one RTL can be compared before layout
set netlist [expr {[info exists ::env(CLASS_NETLIST)] ? $::env(CLASS_NETLIST) : ""}]
if {$netlist ne ""} {
  read_verilog $netlist
  link_design kinkajou
  read_sdc $::env(CLASS_SDC)
} else {
  read_db $::env(CLASS_DB)

  # parasitics, extracted as the views stage does. CLASS_SPEF names another extraction of the same
  # layout instead, to tell the extractors apart from the timer.
  if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
    set spef $::env(CLASS_SPEF)
  } else {
    source $platform/setRC.tcl
    foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
      [[ord::get_db_tech] findLayer $cut] setResistance $ohms
    }
    extract_parasitics -ext_model_file $rc_rules -allow_connection_faults
    set spef $out/extracted_$corner.spef
    write_spef $spef
  }
  read_spef $spef

  set ::clock_tree_built 1
  read_sdc $::env(CLASS_SDC)
  set_propagated_clock [all_clocks]
}

# failing endpoints, worst path each, with their sums
set summary [open $out/summary.txt w]
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach end $ends { set total [expr {$total + [get_property $end slack]}] }
  puts $summary [format "%s %s worst %.1f total %.1f failing %d" $corner $check \
    [sta::worst_slack -$delay] $total [llength $ends]]
}
close $summary

# worst setup path of every endpoint, and the points of those under the margin
set margin [expr {[info exists ::env(CLASS_MARGIN)] ? $::env(CLASS_MARGIN) : 100}]
set slacks [open $out/endpoints.txt w]
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  puts $slacks [format "%s %s %.2f" [get_full_name [get_property $end endpoint]] \
    [get_full_name [get_property $end startpoint]] [get_property $end slack]]
}
close $slacks
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $margin -format json -digits 2 > $out/setup.json

# pin and wire load of every net, in fF, for the wire share of the paths
set loads [open $out/nets.txt w]
foreach net [get_nets *] {
  puts $loads [format "%s %.3f %.3f" [get_full_name $net] [get_property $net pin_capacitance] \
    [get_property $net wire_capacitance]]
}
close $loads
puts "path classes: [file join $out summary.txt]"
