source $::env(FLOW_DIR)/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_cells { read_lef $platform/lef/$macro.lef }
read_def $::env(DEF_FILE)
save_image -width 800 $::env(IMAGE_FILE)
