name,figure,value
kinkajou,bench_snapshot_cycles,128
kinkajou,cell_area_um2,11901.1
kinkajou,core_area_um2,35377.5
kinkajou,die_area_um2,37056.4
kinkajou,excepted_endpoints,1358
kinkajou,exceptions,15
kinkajou,hold_slack_ns,0.004721
kinkajou,max_delays_ns,0.714
kinkajou,period_ns,0.714
kinkajou,power_mw,286.514
kinkajou,setup_slack_ns,0.035924
kinkajou,synth_cells,65534
kinkajou,timed_endpoints,60420
kinkajou,wire_length_um,497314
