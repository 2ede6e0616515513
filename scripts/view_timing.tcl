source $::env(FLOW_DIR)/settings.tcl
set views $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set sdc $views/$mode.sdc

# the delivered constraints must read without the port budget procedure
set file [open $sdc]
set text [regsub -all -line {^\s*#.*$} [read $file] {}]
close $file
foreach word {source at_mean_arrival mean_clock_arrival clock_tree_built} {
  if {[regexp "\\m$word\\M" $text]} { error "$sdc still uses $word" }
}

foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty $lib }
read_verilog $views/kinkajou.v
link_design kinkajou
# another extraction of the same layout can be given to tell the constraints from the parasitics
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$views/kinkajou_$corner.spef"}]
read_spef $spef
read_sdc $sdc

# the procedure propagated the clocks, so the copy must say so itself
foreach clock [all_clocks] {
  if {![$clock is_propagated]} { error "[get_name $clock] is an ideal clock in $sdc" }
}

# endpoints that may stay unconstrained in this mode, each with its reason
set listed [dict create]
set file [open $::env(VIEW_UNCONSTRAINED)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(#|$)} $line]} { continue }
  if {![regexp {^(\w+)\s+(\S+)\s+(\S.*)$} $line -> listed_mode endpoint reason] || $listed_mode ni {func func_1600 shift}} {
    error "$::env(VIEW_UNCONSTRAINED): unparsed line: $line"
  }
  if {$listed_mode eq $mode} { dict set listed $endpoint $reason }
}
close $file

# an endpoint without a constraint means the copy lost part of the mode, and any other finding of
# the setup check fails as well
with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
puts $report
set unconstrained {}
set count 0
foreach line [split $report \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} { continue }
  if {[regexp {^  (\S+)$} $line -> endpoint] && $count} {
    lappend unconstrained $endpoint
  } elseif {[string trim $line] ne ""} {
    error "setup check in $mode: $line"
  }
}
if {[llength $unconstrained] != $count} {
  error "setup check in $mode: $count unconstrained endpoints announced, [llength $unconstrained] listed"
}
set unlisted {}
foreach endpoint $unconstrained {
  if {[dict exists $listed $endpoint]} {
    puts "unconstrained as listed: $endpoint, [dict get $listed $endpoint]"
  } else {
    lappend unlisted $endpoint
  }
}
set stale {}
foreach endpoint [dict keys $listed] {
  if {$endpoint ni $unconstrained} { lappend stale $endpoint }
}

report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "view timing: %-5s %-4s setup %8.2f ps  hold %8.2f ps  unconstrained %d (%d listed)" $mode $corner \
  $setup $hold [llength $unconstrained] [expr {[llength $unconstrained] - [llength $unlisted]}]]
if {abs($setup) > 1e6 || abs($hold) > 1e6} { error "no constrained path in $mode at $corner" }
if {[llength $unlisted]} {
  error "[llength $unlisted] unconstrained endpoints in $mode not in $::env(VIEW_UNCONSTRAINED), first [lindex $unlisted 0]"
}
if {[llength $stale]} {
  error "[llength $stale] endpoints listed for $mode in $::env(VIEW_UNCONSTRAINED) are constrained, first [lindex $stale 0]"
}
