# Edits for the incremental reroute (flow/reroute.tcl): a hold buffer before each register input
# that flow/hold_pins.tcl listed. Names are split on spaces, not read as Tcl lists, since the
# database's names hold escaped brackets.
set pins_file [open $build/hold_pins.txt]
set inserted 0
foreach line [split [read $pins_file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line " "] name mterm hold
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "hold edits: no instance $name" }
  set iterm [$inst findITerm $mterm]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "hold edits: no connected pin $name/$mterm" }
  insert_buffer -buffer_cell $post_route_hold_buffer -load_pins [sta::db_to_sta_pin $iterm] \
    -buffer_name hold_route -net_name hold_route_net
  incr inserted
}
close $pins_file
puts "hold edits: $inserted hold buffers inserted"
