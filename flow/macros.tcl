set core_box [$block getCoreArea]
set core_x [expr {[$core_box xMin] / double($dbu)}]
set core_y [expr {[$core_box yMin] / double($dbu)}]
set core_right [expr {[$core_box xMax] / double($dbu)}]
set core_top [expr {[$core_box yMax] / double($dbu)}]

proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# walks back from the data pins of a macro, one level of cells at a time, and tells which snapshot
# half (x for bits 0 to 255, y for the rest) the nearest snapshot pins belong to.
proc snapshot_side {inst data_pins} {
  set seen [dict create [$inst getName] 1]
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[string match $data_pins [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  for {set level 0} {$level < 200 && [llength $frontier]} {incr level} {
    set x 0
    set y 0
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[regexp {^snap_data\[(\d+)\]$} [$bterm getName] -> bit]} {
          if {$bit < 256} { incr x } else { incr y }
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[dict exists $seen [$driver getName]]} continue
        dict set seen [$driver getName] 1
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
        }
      }
    }
    if {$x + $y > 0} { return [expr {$x >= $y ? "x" : "y"}] }
    set frontier $next
  }
  error "no snapshot pin behind [$inst getName]"
}

# cells that drive the data pins of a macro, two levels deep
proc write_sources {inst} {
  set found {}
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[string match wdata_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  for {set level 0} {$level < 2} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[dict exists $found [$driver getName]]} continue
        dict set found [$driver getName] 1
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
        }
      }
    }
    set frontier $next
  }
  dict keys $found
}

# the signal pins of a macro are 24 nm squares on M4 along one edge, and the fakeregfiles' M4 supply
# rails stop one spacing behind them. An access via on an M5 track that crosses a pin reaches past
# it towards those rails, so each macro is shifted, by less than one track, until its pin edge lies
# on an M5 track: the via then sits on the edge and its M4 end keeps the spacing. A macro flush
# with the core edge moves inwards, by less than a site.
proc pin_edge {master} {
  set edges {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend edges [$box xMin]
        set layer [$box getTechLayer]
      }
    }
  }
  list [tcl::mathfunc::min {*}$edges] $layer
}

proc put_macro {inst x y orientation} {
  global block dbu core_x core_right
  set master [$inst getMaster]
  lassign [pin_edge $master] edge pin_layer
  set tracks [$block findTrackGrid [[$pin_layer getUpperLayer] getUpperLayer]]
  lassign [$tracks getGridX] origin second
  set step [expr {$second - $origin}]
  set width [$master getWidth]
  set left [expr {round($x * $dbu)}]
  set pin_x [expr {$orientation eq "MY" ? $left + $width - $edge : $left + $edge}]
  set offset [expr {($pin_x - $origin) % $step}]
  if {$offset == 0} {
    set shift 0
  } elseif {$left == round($core_x * $dbu)} {
    set shift [expr {$step - $offset}]
  } elseif {$left + $width == round($core_right * $dbu)} {
    set shift [expr {-$offset}]
  } else {
    set shift [expr {2 * $offset < $step ? -$offset : $step - $offset}]
  }
  set x [expr {double($left + $shift) / $dbu}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set by_cell [dict create]
foreach name [lsort -dictionary [lmap inst $macros { $inst getName }]] {
  set inst [$block findInst $name]
  dict lappend by_cell [[$inst getMaster] getName] $inst
}

# south band: each polarization's two capture banks face each other across a channel, centred over
# that polarization's snapshot pins. A bank that would come closer than the keep-out to the west
# edge is put flush with it.
set south_pins [expr {512 + 2 + 1 + 1 + 1 + 128 + 1 + 1 + 1}]
set banks [dict create x {} y {}]
foreach inst [dict get $by_cell fakeram7_64x256] {
  dict lappend banks [snapshot_side $inst wd_in*] $inst
}
lassign [macro_size [lindex [dict get $banks x] 0]] bank_width bank_height
set pair_width [expr {2 * $bank_width + $capture_channel}]
set bank_y [expr {$core_y + $capture_height}]
set next_free $core_x
set pair_centre [dict create]
foreach side {x y} first_bit {0 256} {
  set centre [expr {$core_x + ($first_bit + 128.0) / $south_pins * ($core_right - $core_x)}]
  set left [expr {max($centre - $pair_width / 2, $next_free)}]
  if {$left - $core_x < $edge_keepout} { set left $core_x }
  lassign [dict get $banks $side] bank_a bank_b
  put_macro $bank_a $left $bank_y MY
  put_macro $bank_b [expr {$left + $bank_width + $capture_channel}] $bank_y R0
  dict set pair_centre $side [expr {$left + $pair_width / 2}]
  set next_free [expr {$left + $pair_width + $edge_keepout}]
}

# middle band: each FFT's first delay west of its channel, the two lane delays stacked east of it.
set fft_y [expr {$bank_y + $bank_height + $fft_gap}]
set first_delays [dict create]
foreach inst [dict get $by_cell fakeregfile_64x64] {
  dict set first_delays [snapshot_side $inst wdata_in*] $inst
}
set lane_delays [dict create x {} y {}]
foreach inst [dict get $by_cell fakeregfile_32x46] {
  dict lappend lane_delays [snapshot_side $inst wdata_in*] $inst
}
foreach side {x y} {
  set centre [dict get $pair_centre $side]
  set first [dict get $first_delays $side]
  lassign [macro_size $first] width height
  put_macro $first [expr {$centre - $fft_channel / 2 - $width}] $fft_y MY
  set lane_y $fft_y
  foreach lane [dict get $lane_delays $side] {
    lassign [macro_size $lane] width height
    put_macro $lane [expr {$centre + $fft_channel / 2}] $lane_y R0
    set lane_y [expr {$lane_y + $height}]
  }
}

# north band: the accumulator macros that take the same write data (sets A and B of one lane and
# term group) are paired face to face, and the pairs are spread along the north edge from corner
# to corner.
set accumulators [dict get $by_cell fakeregfile_128x64]
set sources [dict create]
foreach inst $accumulators { dict set sources [$inst getName] [write_sources $inst] }
set pairs {}
while {[llength $accumulators] > 1} {
  set first [lindex $accumulators 0]
  set best ""
  set best_shared -1
  foreach other [lrange $accumulators 1 end] {
    set shared 0
    foreach cell [dict get $sources [$other getName]] {
      if {$cell in [dict get $sources [$first getName]]} { incr shared }
    }
    if {$shared > $best_shared} {
      set best $other
      set best_shared $shared
    }
  }
  lappend pairs [list $first $best]
  set accumulators [lsearch -all -inline -not -exact $accumulators $first]
  set accumulators [lsearch -all -inline -not -exact $accumulators $best]
}
lassign [macro_size [lindex $pairs 0 0]] acc_width acc_height
set pair_pitch [expr {($core_right - $core_x - 2 * $acc_width - $accumulator_channel) / ([llength $pairs] - 1)}]
set row_height 0.27
set acc_y [expr {$core_y + floor(($core_top - $acc_height - $core_y) / $row_height) * $row_height}]
set left $core_x
set acc_backs {}
foreach pair $pairs {
  lassign $pair set_a set_b
  put_macro $set_a $left $acc_y MY
  put_macro $set_b [expr {$left + $acc_width + $accumulator_channel}] $acc_y R0
  lappend acc_backs $left [expr {$left + 2 * $acc_width + $accumulator_channel}]
  set left [expr {$left + $pair_pitch}]
}

# east column: the result macro flush with the east edge, above the result output registers.
set result [dict get $by_cell fakeram_256x64]
lassign [macro_size $result] width height
put_macro $result [expr {$core_right - $width}] [expr {$core_y + $capture_height}] R0

# soft blockages in the narrow gaps between the backs of neighbouring accumulator pairs, where no
# pins face and logic would only crowd the routes. The halos themselves are cut from the rows.
for {set index 1} {$index < [llength $pairs]} {incr index} {
  set west_back [lindex $acc_backs [expr {2 * $index - 1}]]
  set east_back [lindex $acc_backs [expr {2 * $index}]]
  if {$east_back - $west_back > $back_gap_blockage} continue
  set blockage [odb::dbBlockage_create $block [expr {round($west_back * $dbu)}] \
    [expr {round(($acc_y - $macro_halo) * $dbu)}] [expr {round($east_back * $dbu)}] \
    [expr {round($core_top * $dbu)}]]
  $blockage setSoft
}
