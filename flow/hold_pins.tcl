# Lists the register inputs whose hold slack on the extracted wires of the routed database lies
# under the post-route margin. The route stage repairs hold on global-route estimates, and the
# shortest paths (a scan stitch from one flop's output to the next one's input, on leaves of the
# same tree with some skew between them) lose a few picoseconds in detailed routing. This session
# only reads: extraction leaves the database unfit to be written again.
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/timing.tcl
set_thread_count $threads

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/5_1_route.odb
source $platform/setRC.tcl
# extracted once and read back for each corner, as sign-off reads one extraction at each
extract_routed $build/5_2_hold_pins.spef
# the flow's timing view: scan_en runs free, so that the shift paths are judged too
read_constraints
foreach corner {slow fast} {
  puts [format "hold pins: %s corner, worst setup %.2f ps, worst hold %.2f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

set block [ord::get_db_block]
set listed 0
set skipped 0
set out [open $build/hold_pins.txt.tmp w]
puts $out "# instance pin hold_slack_ps setup_slack_ps; written by flow/hold_pins.tcl"
foreach pin [all_registers -data_pins] {
  set hold [get_property $pin slack_min]
  if {$hold eq "INF" || $hold >= $post_route_hold_margin} continue
  set setup [get_property $pin slack_max]
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set mterm [[$iterm getMTerm] getName]
  if {$setup ne "INF" && $setup < $post_route_setup_room} {
    puts [format "hold pins: %s/%s left as it is, hold %.2f ps, setup %.2f ps leaves no room" \
      $name $mterm $hold $setup]
    incr skipped
    continue
  }
  puts $out [format "%s %s %.2f %s" $name $mterm $hold $setup]
  incr listed
}
close $out
file rename -force $build/hold_pins.txt.tmp $build/hold_pins.txt
puts "hold pins: $listed register inputs under $post_route_hold_margin ps listed, $skipped left for want of setup room"
