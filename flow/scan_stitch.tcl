# clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  lassign [centre $inst] x y
  switch [clock_root [$inst findITerm CLK]] {
    core_clk { lappend core_flops [list $x $y $inst] }
    ring_clk { lappend ring_flops [list $x $y $inst] }
    default { error "scan: no clock port behind [$inst getName]" }
  }
}

# each chain takes a column of flops, west to east, and runs down its west half and up its east half,
# so that both ends lie near the scan pins on the north edge.
proc column_order {flops} {
  set flops [lsort -integer -index 0 $flops]
  set half [expr {[llength $flops] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 1 [lrange $flops $half end]]
  lmap flop [concat $down $up] { lindex $flop 2 }
}

set chains {}
set core_flops [lsort -integer -index 0 $core_flops]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [column_order [lrange $core_flops $first $last]]
}
lappend chains [column_order $ring_flops]

# a chain never ends on the first stage of a synchronizer, which moves one place up instead
set stitched {}
foreach chain $chains {
  for {set index [expr {[llength $chain] - 1}]} {$index > 0} {incr index -1} {
    if {![string match $sync_first_stage [[lindex $chain $index] getName]]} break
    set chain [lreplace $chain $index-1 $index [lindex $chain $index] [lindex $chain $index-1]]
  }
  lappend stitched $chain
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set chain_index 0
foreach chain $stitched {
  set net [$block findNet "scan_in\[$chain_index\]"]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
    odb::dbBTerm_create $net "scan_in\[$chain_index\]"
  }
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # the port buffer of scan_out takes the last flop in place of its tie cell
  set port_net [[$block findBTerm "scan_out\[$chain_index\]"] getNet]
  set buffered 0
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[$driver findITerm A] ne "NULL" && [[$driver getMaster] getName] eq "BUFx2_ASAP7_75t_L"} {
      [$driver findITerm A] connect $net
      set buffered 1
    } else {
      $iterm disconnect
    }
  }
  if {!$buffered} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain_index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  puts "scan: chain $chain_index has [llength $chain] flops, ends on [[lindex $chain end] getName]"
  incr chain_index
}

# tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set used 1
    }
  }
  if {!$used} { odb::dbInst_destroy $inst }
}
global_connect
