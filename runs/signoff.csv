name,figure,value
kinkajou,bench_snapshot_cycles,128
kinkajou,cell_area_um2,12513.4
kinkajou,core_area_um2,35377.5
kinkajou,die_area_um2,37056.4
kinkajou,excepted_endpoints,1358
kinkajou,exceptions,15
kinkajou,hold_slack_ns,0.008387
kinkajou,max_delays_ns,0.714
kinkajou,period_ns,0.714
kinkajou,power_mw,218.767
kinkajou,setup_slack_ns,0.095146
kinkajou,synth_cells,69815
kinkajou,timed_endpoints,60684
kinkajou,wire_length_um,513941
kinkajou_1600,bench_snapshot_cycles,128
kinkajou_1600,cell_area_um2,12513.4
kinkajou_1600,core_area_um2,35377.5
kinkajou_1600,die_area_um2,37056.4
kinkajou_1600,excepted_endpoints,1358
kinkajou_1600,exceptions,15
kinkajou_1600,hold_slack_ns,0.008387
kinkajou_1600,max_delays_ns,1.339
kinkajou_1600,period_ns,0.625
kinkajou_1600,power_mw,237.943
kinkajou_1600,setup_slack_ns,0.008668
kinkajou_1600,synth_cells,69815
kinkajou_1600,timed_endpoints,60684
kinkajou_1600,wire_length_um,513941
kinkajou_eco,bench_snapshot_cycles,128
kinkajou_eco,cell_area_um2,12513.4
kinkajou_eco,core_area_um2,35377.5
kinkajou_eco,die_area_um2,37056.4
kinkajou_eco,excepted_endpoints,1394
kinkajou_eco,exceptions,15
kinkajou_eco,hold_slack_ns,0.008438
kinkajou_eco,max_delays_ns,0.714
kinkajou_eco,period_ns,0.714
kinkajou_eco,power_mw,214.677
kinkajou_eco,setup_slack_ns,0.095576
kinkajou_eco,synth_cells,70356
kinkajou_eco,timed_endpoints,60728
kinkajou_eco,wire_length_um,516746
kinkajou_eco_1600,bench_snapshot_cycles,128
kinkajou_eco_1600,cell_area_um2,12513.4
kinkajou_eco_1600,core_area_um2,35377.5
kinkajou_eco_1600,die_area_um2,37056.4
kinkajou_eco_1600,excepted_endpoints,1394
kinkajou_eco_1600,exceptions,15
kinkajou_eco_1600,hold_slack_ns,0.008438
kinkajou_eco_1600,max_delays_ns,1.339
kinkajou_eco_1600,period_ns,0.625
kinkajou_eco_1600,power_mw,233.213
kinkajou_eco_1600,setup_slack_ns,0.008668
kinkajou_eco_1600,synth_cells,70356
kinkajou_eco_1600,timed_endpoints,60728
kinkajou_eco_1600,wire_length_um,516746
