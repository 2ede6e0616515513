lassign $argv file_list netlist threads

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set groups {SEQ INVBUF SIMPLE AO OA}
proc kit_libs {vt corner} {
  global lib_dir groups
  set found {}
  foreach group $groups {
    lappend found {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
  return $found
}

# LVT first, so that flops, tie cells and clock buffers are LVT; macros last
foreach lib [kit_libs LVT SS] { read_liberty $lib }
foreach lib [kit_libs SLVT SS] { read_liberty $lib }
foreach macro {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty $lib_dir/$macro.lib
}

# every flop must have a scan twin with the same pins, so only DFFHQNx1 is left. Scan flops and
# clock gates other than the instantiated ICGx1 come from the layout, and SLVT flops are barred so
# that the clock tree ends on LVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFL* DFFASR* DHL* DLL*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQNx1_ASAP7_75t_SL ICGx1_ASAP7_75t_SL}

# SLVT is held to a quarter of the cells by pricing its leakage higher than the default
set_layout_estimate -figures {leak_price 0.15}

set_thread_count $threads
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
set list [open $file_list]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list
read_rtl -top kinkajou {*}$sources

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# inner stages beside the netlist guide the equivalence check
synthesize -stages [file dirname $netlist]/synth_stages
report_results
report_cell_usage
report_design_area
write_netlist $netlist
