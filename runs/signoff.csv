name,figure,value
sce_lane,bench_cycles_per_voxel,20.66
sce_lane,cell_area_um2,3523.39
sce_lane,core_area_um2,11616.5
sce_lane,die_area_um2,11802.6
sce_lane,excepted_endpoints,0
sce_lane,exceptions,2
sce_lane,hold_slack_ns,0.008361
sce_lane,period_ns,0.889
sce_lane,power_mw,28.9804
sce_lane,setup_slack_ns,0.022788
sce_lane,synth_cells,17857
sce_lane,timed_endpoints,21802
sce_lane,wire_length_um,143436
sce_lane_1250,bench_cycles_per_voxel,20.66
sce_lane_1250,cell_area_um2,3584.3
sce_lane_1250,core_area_um2,11616.5
sce_lane_1250,die_area_um2,11802.6
sce_lane_1250,excepted_endpoints,0
sce_lane_1250,exceptions,2
sce_lane_1250,hold_slack_ns,0.005915
sce_lane_1250,period_ns,0.8
sce_lane_1250,power_mw,26.001
sce_lane_1250,setup_slack_ns,0.024295
sce_lane_1250,synth_cells,18125
sce_lane_1250,timed_endpoints,21888
sce_lane_1250,wire_length_um,147982
sce_lane_eco,bench_cycles_per_voxel,20.66
sce_lane_eco,cell_area_um2,3531.83
sce_lane_eco,core_area_um2,11616.5
sce_lane_eco,die_area_um2,11802.6
sce_lane_eco,excepted_endpoints,0
sce_lane_eco,exceptions,2
sce_lane_eco,hold_slack_ns,0.008729
sce_lane_eco,period_ns,0.889
sce_lane_eco,power_mw,29.0363
sce_lane_eco,setup_slack_ns,0.017344
sce_lane_eco,synth_cells,18155
sce_lane_eco,timed_endpoints,21828
sce_lane_eco,wire_length_um,149135
sce_mac,bench_cycles_per_voxel,20.66
sce_mac,cell_area_um2,3721.03
sce_mac,core_area_um2,11946.3
sce_mac,die_area_um2,12139.3
sce_mac,excepted_endpoints,0
sce_mac,exceptions,2
sce_mac,hold_slack_ns,0.008063
sce_mac,period_ns,0.889
sce_mac,power_mw,24.7305
sce_mac,setup_slack_ns,0.034786
sce_mac,synth_cells,18001
sce_mac,timed_endpoints,21674
sce_mac,wire_length_um,170931
sce_mac_1250,bench_cycles_per_voxel,20.66
sce_mac_1250,cell_area_um2,3780.19
sce_mac_1250,core_area_um2,11946.3
sce_mac_1250,die_area_um2,12139.3
sce_mac_1250,excepted_endpoints,0
sce_mac_1250,exceptions,2
sce_mac_1250,hold_slack_ns,0.006897
sce_mac_1250,period_ns,0.8
sce_mac_1250,power_mw,23.682
sce_mac_1250,setup_slack_ns,0.026815
sce_mac_1250,synth_cells,18489
sce_mac_1250,timed_endpoints,21728
sce_mac_1250,wire_length_um,176189
sce_top,bench_cycles_per_voxel,20.66
sce_top,cell_area_um2,2483.85
sce_top,core_area_um2,22078.6
sce_top,die_area_um2,92250.9
sce_top,excepted_endpoints,608
sce_top,exceptions,8
sce_top,hold_slack_ns,0.002129
sce_top,max_delays_ns,5.444
sce_top,period_ns,0.889
sce_top,power_mw,148.737
sce_top,setup_slack_ns,0.033813
sce_top,synth_cells,11148
sce_top,timed_endpoints,16250
sce_top,wire_length_um,405468
sce_top_1250,bench_cycles_per_voxel,20.66
sce_top_1250,cell_area_um2,2466.56
sce_top_1250,core_area_um2,22078.6
sce_top_1250,die_area_um2,92250.9
sce_top_1250,excepted_endpoints,608
sce_top_1250,exceptions,8
sce_top_1250,hold_slack_ns,0.008923
sce_top_1250,max_delays_ns,5.4
sce_top_1250,period_ns,0.8
sce_top_1250,power_mw,136.491
sce_top_1250,setup_slack_ns,0.011448
sce_top_1250,synth_cells,11113
sce_top_1250,timed_endpoints,16298
sce_top_1250,wire_length_um,380692
sce_top_1250_eco,bench_cycles_per_voxel,20.66
sce_top_1250_eco,cell_area_um2,2466.56
sce_top_1250_eco,core_area_um2,22078.6
sce_top_1250_eco,die_area_um2,92250.9
sce_top_1250_eco,excepted_endpoints,614
sce_top_1250_eco,exceptions,8
sce_top_1250_eco,hold_slack_ns,0.008262
sce_top_1250_eco,max_delays_ns,5.4
sce_top_1250_eco,period_ns,0.8
sce_top_1250_eco,power_mw,136.493
sce_top_1250_eco,setup_slack_ns,0.011215
sce_top_1250_eco,synth_cells,11137
sce_top_1250_eco,timed_endpoints,16304
sce_top_1250_eco,wire_length_um,382594
sce_top_1250_r23,bench_cycles_per_voxel,20.66
sce_top_1250_r23,cell_area_um2,2463.96
sce_top_1250_r23,core_area_um2,22078.6
sce_top_1250_r23,die_area_um2,92250.9
sce_top_1250_r23,excepted_endpoints,614
sce_top_1250_r23,exceptions,8
sce_top_1250_r23,hold_slack_ns,0.002525
sce_top_1250_r23,max_delays_ns,5.4
sce_top_1250_r23,period_ns,0.8
sce_top_1250_r23,power_mw,136.639
sce_top_1250_r23,setup_slack_ns,0.011386
sce_top_1250_r23,synth_cells,11294
sce_top_1250_r23,timed_endpoints,16310
sce_top_1250_r23,wire_length_um,383632
sce_top_eco,bench_cycles_per_voxel,20.66
sce_top_eco,cell_area_um2,2483.85
sce_top_eco,core_area_um2,22078.6
sce_top_eco,die_area_um2,92250.9
sce_top_eco,excepted_endpoints,608
sce_top_eco,exceptions,8
sce_top_eco,hold_slack_ns,0.002129
sce_top_eco,max_delays_ns,5.444
sce_top_eco,period_ns,0.889
sce_top_eco,power_mw,148.961
sce_top_eco,setup_slack_ns,0.033813
sce_top_eco,synth_cells,11148
sce_top_eco,timed_endpoints,16250
sce_top_eco,wire_length_um,405468
sce_top_eco2,bench_cycles_per_voxel,20.66
sce_top_eco2,cell_area_um2,2524.82
sce_top_eco2,core_area_um2,22078.6
sce_top_eco2,die_area_um2,92250.9
sce_top_eco2,excepted_endpoints,632
sce_top_eco2,exceptions,8
sce_top_eco2,hold_slack_ns,0.001017
sce_top_eco2,max_delays_ns,5.444
sce_top_eco2,period_ns,0.889
sce_top_eco2,power_mw,149.017
sce_top_eco2,setup_slack_ns,0.016162
sce_top_eco2,synth_cells,11204
sce_top_eco2,timed_endpoints,16317
sce_top_eco2,wire_length_um,411643
sce_top_r13,bench_cycles_per_voxel,20.66
sce_top_r13,cell_area_um2,2416.62
sce_top_r13,core_area_um2,22078.6
sce_top_r13,die_area_um2,92250.9
sce_top_r13,excepted_endpoints,614
sce_top_r13,exceptions,8
sce_top_r13,hold_slack_ns,0.007378
sce_top_r13,max_delays_ns,5.444
sce_top_r13,period_ns,0.889
sce_top_r13,power_mw,148.781
sce_top_r13,setup_slack_ns,0.07021
sce_top_r13,synth_cells,11218
sce_top_r13,timed_endpoints,16262
sce_top_r13,wire_length_um,394158
