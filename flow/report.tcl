proc report_stage {stage started} {
  global slvt_cells
  set cells 0
  set slvt 0
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    if {[string match $slvt_cells [$master getName]]} { incr slvt }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts "== $stage"
  report_wns
  report_tns
  report_worst_slack -max
  report_worst_slack -min
  report_design_area
  puts [format "%s: cells %d, cell area %.0f um2, SLVT %d (%.1f%%), runtime %d s" \
    $stage $cells $area $slvt [expr {100.0 * $slvt / $cells}] [expr {[clock seconds] - $started}]]
}
