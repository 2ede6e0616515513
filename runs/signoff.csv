name,figure,value
kinkajou,bench_snapshot_cycles,128
kinkajou,cell_area_um2,12302.7
kinkajou,core_area_um2,35377.5
kinkajou,die_area_um2,37056.4
kinkajou,excepted_endpoints,1358
kinkajou,exceptions,15
kinkajou,hold_slack_ns,0.009233
kinkajou,max_delays_ns,0.714
kinkajou,period_ns,0.714
kinkajou,power_mw,217.962
kinkajou,setup_slack_ns,0.108663
kinkajou,synth_cells,71037
kinkajou,timed_endpoints,60502
kinkajou,wire_length_um,508216
kinkajou_1600,bench_snapshot_cycles,128
kinkajou_1600,cell_area_um2,12302.7
kinkajou_1600,core_area_um2,35377.5
kinkajou_1600,die_area_um2,37056.4
kinkajou_1600,excepted_endpoints,1358
kinkajou_1600,exceptions,15
kinkajou_1600,hold_slack_ns,0.009233
kinkajou_1600,max_delays_ns,1.339
kinkajou_1600,period_ns,0.625
kinkajou_1600,power_mw,237.103
kinkajou_1600,setup_slack_ns,0.019663
kinkajou_1600,synth_cells,71037
kinkajou_1600,timed_endpoints,60502
kinkajou_1600,wire_length_um,508216
kinkajou_eco,bench_snapshot_cycles,128
kinkajou_eco,cell_area_um2,12321.4
kinkajou_eco,core_area_um2,35377.5
kinkajou_eco,die_area_um2,37056.4
kinkajou_eco,excepted_endpoints,1394
kinkajou_eco,exceptions,15
kinkajou_eco,hold_slack_ns,0.001493
kinkajou_eco,max_delays_ns,0.714
kinkajou_eco,period_ns,0.714
kinkajou_eco,power_mw,213.71
kinkajou_eco,setup_slack_ns,0.108663
kinkajou_eco,synth_cells,69490
kinkajou_eco,timed_endpoints,60590
kinkajou_eco,wire_length_um,511745
kinkajou_eco_1600,bench_snapshot_cycles,128
kinkajou_eco_1600,cell_area_um2,12321.4
kinkajou_eco_1600,core_area_um2,35377.5
kinkajou_eco_1600,die_area_um2,37056.4
kinkajou_eco_1600,excepted_endpoints,1394
kinkajou_eco_1600,exceptions,15
kinkajou_eco_1600,hold_slack_ns,0.001493
kinkajou_eco_1600,max_delays_ns,1.339
kinkajou_eco_1600,period_ns,0.625
kinkajou_eco_1600,power_mw,232.016
kinkajou_eco_1600,setup_slack_ns,0.019663
kinkajou_eco_1600,synth_cells,69490
kinkajou_eco_1600,timed_endpoints,60590
kinkajou_eco_1600,wire_length_um,511745
