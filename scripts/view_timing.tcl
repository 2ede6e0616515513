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

# an endpoint without a constraint means the copy lost part of the mode. The reset synchronizers'
# first stages are timed by set_max_delay alone and count as unconstrained here. In shift this timer
# passes no clock through an ICG whose test enable is held at 1, so the registers behind clock gates
# are unclocked there and are only counted.
with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
puts $report
set unconstrained [lsearch -all -inline -not [lrange [split [string trim $report] \n] 1 end] {*.u_sync.stage1$_DFF_P_/D}]
if {$mode eq "func" && [llength $unconstrained]} {
  error "[llength $unconstrained] unconstrained endpoints in $mode, first [lindex $unconstrained 0]"
}
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {abs($setup) > 1e6 || abs($hold) > 1e6} { error "no constrained path in $mode at $corner" }
puts [format "view timing: %-5s %-4s setup %8.2f ps  hold %8.2f ps  unconstrained %d" $mode $corner $setup $hold \
  [llength $unconstrained]]
