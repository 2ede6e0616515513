# each flop is replaced in place by its scan twin under the same name (odb swaps only masters of
# equal pins). D, CLK and QN keep their nets, SE goes to scan_en, and SI is left open until the
# chains are stitched after the first placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_swap $name]} continue
  set inst_name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $name]] $inst_name]
  dict for {pin net} $nets {
    if {$pin ni {VDD VSS}} { [$twin findITerm $pin] connect $net }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped"
