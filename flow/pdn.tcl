add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 to M7 straps in alternating directions, M8 and M9 mesh with M9 as pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset [expr {$m7_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $m8_mesh_pitch -offset [expr {$m8_mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $m9_mesh_pitch -offset [expr {$m9_mesh_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default via arrays above M5 break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories: M5 across their M4 supply pins and M6 across that, reaching the core grid's M7.
# A halo makes the grids of the two stacked delay memories overlap, which leaves a pin unjoined.
define_pdn_grid -name memories -macro -cells $macro_cells -halo $macro_grid_halo -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset 0.2
add_pdn_stripe -grid memories -layer M6 -width $macro_m6_width -pitch $macro_m6_pitch -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078

pdngen

# Where a core M7 strap crosses a memory grid's edge, both grids put M6 to M7 vias on the same
# crossing, and the copies inside another via break the cut spacing. The inner copies go.
proc via_boxes {net pattern} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
      if {[string match $pattern [$via getName]]} {
        lappend boxes [list $sbox [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  lsort -integer -index 1 $boxes
}

foreach net {VDD VSS} {
  set boxes [via_boxes $net via6_7_*]
  set inner {}
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes $i] outer x0 y0 x1 y1
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
      lassign [lindex $boxes $j] other u0 v0 u1 v1
      if {$u0 > $x1} break
      if {$u1 <= $x1 && $v0 >= $y0 && $v1 <= $y1} {
        if {$other ni $inner} { lappend inner $other }
      } elseif {$u0 == $x0 && $u1 >= $x1 && $v0 <= $y0 && $v1 >= $y1} {
        if {$outer ni $inner} { lappend inner $outer }
      }
    }
  }
  foreach sbox $inner { odb::dbSBox_destroy $sbox }
  puts "grid: $net lost [llength $inner] M6 to M7 vias lying inside others"
}
