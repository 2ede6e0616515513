name,figure,value
kinkajou,bench_snapshot_cycles,128
kinkajou,cell_area_um2,11777.4
kinkajou,core_area_um2,35377.5
kinkajou,die_area_um2,37056.4
kinkajou,excepted_endpoints,1358
kinkajou,exceptions,15
kinkajou,hold_slack_ns,0.009274
kinkajou,max_delays_ns,0.714
kinkajou,period_ns,0.714
kinkajou,power_mw,215.429
kinkajou,setup_slack_ns,0.033902
kinkajou,synth_cells,66512
kinkajou,timed_endpoints,60502
kinkajou,wire_length_um,497073
kinkajou_eco,bench_snapshot_cycles,128
kinkajou_eco,cell_area_um2,11796.4
kinkajou_eco,core_area_um2,35377.5
kinkajou_eco,die_area_um2,37056.4
kinkajou_eco,excepted_endpoints,1394
kinkajou_eco,exceptions,15
kinkajou_eco,hold_slack_ns,0.006577
kinkajou_eco,max_delays_ns,0.714
kinkajou_eco,period_ns,0.714
kinkajou_eco,power_mw,211.265
kinkajou_eco,setup_slack_ns,0.037221
kinkajou_eco,synth_cells,66227
kinkajou_eco,timed_endpoints,60590
kinkajou_eco,wire_length_um,501699
