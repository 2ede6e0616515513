# The port budgets count from the register nearest the mean clock arrival, which the constraints
# choose from the arrivals known when they are read. Read them once the tree's wires are estimated or
# extracted, so that the choice is made on the tree as it is timed and not on bare pins.
proc read_constraints {} {
  global func_sdc
  set ::clock_tree_built 1
  read_sdc $func_sdc
  # scan_en is left free, so that the shift paths keep their hold repair
  unset_case_analysis [get_ports scan_en]
  # scan_en changes only while the tester waits, so its own setup is left out here
  set_false_path -setup -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
}

# routed wires extracted as sign-off extracts them: the cuts' resistances and the rules' first model,
# written out and read back for each corner
proc extract_routed {spef} {
  global cut_resistance rc_rules
  foreach {cut ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rc_rules -allow_connection_faults
  write_spef $spef
  foreach corner {slow fast} { read_spef -corner $corner $spef }
}
