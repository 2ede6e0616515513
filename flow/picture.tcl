source $::env(FLOW_DIR)/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_cells { read_lef $platform/lef/$macro.lef }
read_def $::env(DEF_FILE)

# the supply mesh on M8 and M9, the long M6 and M7 routes and the fill would cover the whole core,
# so the picture leaves them out and shows the macros, the cell rows and the routing up to M5.
set hidden {}
set controls {Layers/V5 Layers/M6 Layers/V6 Layers/M7 Layers/V7 Layers/M8 Layers/V8 Layers/M9 Layers/V9 Layers/Pad}
foreach control [concat $controls {{Instances/Physical/Fill cell}}] {
  lappend hidden -display_option [list $control false]
}
save_image -width 800 {*}$hidden $::env(IMAGE_FILE)
