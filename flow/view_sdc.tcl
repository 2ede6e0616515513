source $::env(FLOW_DIR)/settings.tcl
set_thread_count $threads
set mode $::env(VIEW_MODE)
set views $build/views

# both corners, so that the port budgets' reference pin suits each
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/5_route.odb
read_spef -corner slow $views/kinkajou_slow.spef
read_spef -corner fast $views/kinkajou_fast.spef

set ::clock_tree_built 1
set sdc $::env(SDC_DIR)/$mode.sdc
read_sdc $sdc
report_worst_slack -max
report_worst_slack -min

# mean register clock arrival, which the port budgets count from
foreach clock {core_clk ring_clk} {
  foreach corner {slow fast} {
    puts [format "mean clock arrival: %s %s %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}

# the delivered copy sources nothing. It states the propagated clocks that the port budget procedure
# set, and names the register clock pin that the procedure picked for each clock.
set file [open $sdc]
set text [read $file]
close $file
regsub -all -line {^source [^\n]*\n} $text "set_propagated_clock \[all_clocks\]\n" text
while {[regexp {\[at_mean_arrival (\w+)\]} $text call clock]} {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4} { error "no register clock pin for $clock: is the clock tree built?" }
  set pin [get_full_name [lindex $words 3]]
  puts "port budget reference: $clock $pin"
  set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
}

# OpenSTA passes no clock through an ICG whose test enable is held at 1, so the shift copy leaves
# scan_en free and the registers behind clock gates stay timed.
if {$mode eq "shift"} {
  set held {(?n)^(#.*\n)*set_case_analysis 1 \[get_ports scan_en\]\n}
  set free "# scan_en is left free in this copy, so that a timer that passes no clock through a clock gate\n"
  append free "# held open by its test enable still times the registers behind it. Both inputs of every scan\n"
  append free "# multiplexer are timed at the shift clock.\n"
  if {[regsub $held $text $free text] != 1} { error "no case analysis on scan_en in $sdc" }
}

set file [open $views/$mode.sdc w]
puts -nonewline $file $text
close $file
