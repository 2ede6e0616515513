# clock arrival at each pin, midway between early and late, in ps
proc arrivals {pins clock corner} {
  set head "($clock ^) r "
  set found {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0} continue
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend found [expr {($early + $late) / 2}]
    }
  }
  return $found
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    if {[get_pins -quiet -of_objects $cell -filter "name == SI"] eq ""} continue
    lappend pins {*}[get_pins -of_objects $cell -filter "name == CLK"]
  }
  return $pins
}

# the cone walks go by two names, get_fanout and all_fanout
proc port_registers {direction ports} {
  if {[info commands all_fanout] ne ""} {
    if {$direction eq "from"} { return [all_fanout -from $ports -endpoints_only -only_cells] }
    return [all_fanin -to $ports -startpoints_only -only_cells]
  }
  if {$direction eq "from"} { return [get_fanout -from $ports -endpoints_only -only_cells] }
  return [get_fanin -to $ports -startpoints_only -only_cells]
}

set snapshot_inputs [get_ports {snap_data[*] snap_clip[*] snap_last snap_valid}]
set result_outputs [get_ports {res_data[*] res_last res_valid}]
set groups [dict create]
dict set groups snapshot_in [clock_pins [port_registers from $snapshot_inputs]]
dict set groups snap_ready [clock_pins [port_registers to [get_ports snap_ready]]]
dict set groups result_out [clock_pins [port_registers to $result_outputs]]
dict set groups res_ready [clock_pins [port_registers from [get_ports res_ready]]]
dict set groups core_registers [clock_pins [all_registers -clock core_clk -cells]]
set memory_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]] {
    if {[get_property $pin is_clock]} { lappend memory_pins $pin }
  }
}
dict set groups memories $memory_pins
set ring_groups [dict create ring_registers [clock_pins [all_registers -clock ring_clk -cells]]]

foreach corner {slow fast} {
  set core_mean [mean [arrivals [dict get $groups core_registers] core_clk $corner]]
  puts [format "clock report, %s corner, core_clk register mean %.1f ps" $corner $core_mean]
  puts [format "  %-15s %6s %8s %8s %8s %10s %12s" group pins min max mean spread off_mean]
  foreach {clock group_set all_mean} [list core_clk $groups $core_mean ring_clk $ring_groups ""] {
    dict for {name pins} $group_set {
      set times [arrivals $pins $clock $corner]
      if {![llength $times]} {
        puts [format "  %-15s %6d no arrivals" $name [llength $pins]]
        continue
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set group_mean [mean $times]
      set reference [expr {$all_mean eq "" ? $group_mean : $all_mean}]
      set spread [expr {max($high - $group_mean, $group_mean - $low)}]
      set off [expr {max($high - $reference, $reference - $low)}]
      puts [format "  %-15s %6d %8.1f %8.1f %8.1f %10.1f %12.1f" $name [llength $times] $low $high $group_mean $spread $off]
    }
  }
}
