# spare cells, tie cells and the clip flags' port buffers, after the first global placement
source $::env(FLOW_DIR)/spare_mix.tcl

set dbu [$block getDbUnitsPerMicron]
set spare_cells {}
set spare_flops {}
set spare_ties {}

proc micron {value} {
  global dbu
  expr {round($value * $dbu)}
}

# the nearest place inside a row where a cell of this width fits
set row_boxes [lmap row [$block getRows] { set box [$row getBBox]; list [$box xMin] [$box yMin] [$box xMax] }]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc row_point {x y width} {
  global row_boxes site_width
  set best ""
  foreach box $row_boxes {
    lassign $box left bottom right
    set fit [expr {min(max($x, $left), $right - $width)}]
    set cost [expr {abs($fit - $x) + abs($bottom - $y)}]
    if {$best eq "" || $cost < $best} {
      set best $cost
      set point [list [expr {$left + ($fit - $left) / $site_width * $site_width}] $bottom]
    }
  }
  return $point
}

# a group is laid out in short rows about its anchor, every cell with a gap of its own width or
# more, so that the placer keeps room for the logic that a spare will serve
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc place_group {insts anchor} {
  global row_height
  lassign $anchor x0 y0
  set span [micron $::spare_row_length]
  set row 0
  set cursor 0
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    if {$cursor > 0 && $cursor + $width > $span} {
      incr row
      set cursor 0
    }
    set offset [expr {($row % 2 ? -1 : 1) * (($row + 1) / 2) * 2 * $row_height}]
    lassign [row_point [expr {$x0 - $span / 2 + $cursor}] [expr {$y0 + $offset}] $width] x y
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set cursor [expr {$cursor + 2 * $width}]
  }
}

# spare gates share a tie cell a few at a time, and hold no pin of the design
set spare_count 0
proc spare_gates {prefix masters anchor} {
  global db block spare_cells spare_ties spare_tie_share
  set insts {}
  set tie ""
  set shared 0
  foreach master $masters {
    if {$tie eq "" || $shared == $spare_tie_share} {
      set index [llength $spare_ties]
      set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_cell] spare_tie_$index]
      set tie_net [odb::dbNet_create $block spare_tie_net_$index]
      [$tie findITerm L] connect $tie_net
      lappend spare_ties $tie
      lappend insts $tie
      set shared 0
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_[incr ::spare_count]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $tie_net }
    }
    lappend spare_cells $inst
    lappend insts $inst
    incr shared
  }
  return $insts
}

# spare flip-flops are the scan type, clocked on their branch before the tree is built, with D tied
# and scan enable on scan_en. The stitch joins them to a chain of their clock.
proc branch_net {branch} {
  global block
  lassign $branch kind name
  switch $kind {
    port { set net [[$block findBTerm $name] getNet] }
    inst {
      set gate [$block findInst $name]
      if {$gate eq "NULL"} { error "spares: no clock gate $name" }
      set net [[$gate findITerm GCLK] getNet]
    }
  }
  if {$net eq "NULL"} { error "spares: no net on the branch $branch" }
  return $net
}

proc spare_flops {prefix branches tie_net} {
  global db block spare_flops
  set insts {}
  foreach {branch count} $branches {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $::spare_flop_cell] ${prefix}_[incr ::spare_count]]
      [$inst findITerm CLK] connect [branch_net $branch]
      [$inst findITerm D] connect $tie_net
      [$inst findITerm SE] connect [$block findNet scan_en]
      [$inst findITerm QN] connect [odb::dbNet_create $block [$inst getName]_qn]
      lappend spare_flops $inst
      lappend insts $inst
    }
  }
  return $insts
}

# sites of the clipped-snapshot patch, where its cones stood in the last patched layout
foreach {site rule} $spare_sites {
  set anchor [lmap value [dict get $rule anchor] { micron $value }]

  set masters {}
  foreach {master count} [concat [dict get $rule cells] $spare_site_extra] {
    lappend masters {*}[lrepeat $count $master]
  }
  set insts [spare_gates spare_$site $masters $anchor]
  set tie_net [[[lindex $spare_ties end] findITerm L] getNet]
  lappend insts {*}[spare_flops spare_${site}_flop [dict get $rule flops] $tie_net]
  place_group $insts $anchor
  puts [format "spares: %s at (%.1f, %.1f) um, %d cells" $site [expr {[lindex $anchor 0] / double($dbu)}] \
    [expr {[lindex $anchor 1] / double($dbu)}] [llength $insts]]
}

# a scatter over the rest of the core, one module a grid point that lies over rows
set core [$block getCoreArea]
set pitch [micron $spare_scatter_pitch]
set modules 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    lassign [row_point $x $y 0] row_x row_y
    if {abs($row_x - $x) + abs($row_y - $y) > $pitch / 3} continue
    set insts [spare_gates spare_scatter $spare_scatter_cells [list $x $y]]
    set tie_net [[[lindex $spare_ties end] findITerm L] getNet]
    lappend insts {*}[spare_flops spare_scatter_flop $spare_scatter_flops $tie_net]
    place_group $insts [list $x $y]
    incr modules
  }
}
puts "spares: $modules scatter modules at a pitch of $spare_scatter_pitch um"

# repair leaves spare gates, ties and port buffers as they are; spare flip-flops stay free, since
# the tree builder stops on a register that it may not touch
foreach inst [concat $spare_cells $spare_ties] {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND CLOCK}} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
global_connect
set spare_fixed [concat $spare_cells $spare_flops $spare_ties]
puts "spares: [llength $spare_cells] gates, [llength $spare_flops] flip-flops, [llength $spare_ties] tie cells"
