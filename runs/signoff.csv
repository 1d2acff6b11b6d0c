name,figure,value
duiker_lu,bench_lane_cycles_32,12117
duiker_lu,bench_lane_cycles_8x8,1689
duiker_lu,bench_mixed_group_cycles,7359
duiker_lu,cell_area_um2,12942.1
duiker_lu,core_area_um2,38534.8
duiker_lu,die_area_um2,40352.5
duiker_lu,excepted_endpoints,0
duiker_lu,exceptions,1
duiker_lu,hold_slack_ns,0.003232
duiker_lu,period_ns,1.111
duiker_lu,power_mw,44.8347
duiker_lu,setup_slack_ns,0.039031
duiker_lu,synth_cells,65012
duiker_lu,timed_endpoints,99485
duiker_lu,wire_length_um,652650
duiker_lu_eco,bench_lane_cycles_32,12117
duiker_lu_eco,bench_lane_cycles_8x8,1689
duiker_lu_eco,bench_mixed_group_cycles,7359
duiker_lu_eco,cell_area_um2,13001.4
duiker_lu_eco,core_area_um2,38534.8
duiker_lu_eco,die_area_um2,40352.5
duiker_lu_eco,excepted_endpoints,0
duiker_lu_eco,exceptions,1
duiker_lu_eco,hold_slack_ns,0.004109
duiker_lu_eco,period_ns,1.111
duiker_lu_eco,power_mw,44.8929
duiker_lu_eco,setup_slack_ns,0.039031
duiker_lu_eco,synth_cells,65238
duiker_lu_eco,timed_endpoints,99842
duiker_lu_eco,wire_length_um,664240
duiker_lu_l4,bench_lane_cycles_32,12117
duiker_lu_l4,bench_lane_cycles_8x8,1689
duiker_lu_l4,bench_mixed_group_cycles,6322
duiker_lu_l4,cell_area_um2,16842.1
duiker_lu_l4,core_area_um2,50598.3
duiker_lu_l4,die_area_um2,52678.4
duiker_lu_l4,excepted_endpoints,0
duiker_lu_l4,exceptions,1
duiker_lu_l4,hold_slack_ns,0.005438
duiker_lu_l4,period_ns,1.111
duiker_lu_l4,power_mw,57.5585
duiker_lu_l4,setup_slack_ns,0.036504
duiker_lu_l4,synth_cells,84064
duiker_lu_l4,timed_endpoints,128845
duiker_lu_l4,wire_length_um,948241
