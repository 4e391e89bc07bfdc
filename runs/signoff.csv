name,figure,value
erodium_smu,bench_lanes,4
erodium_smu,bench_latency_max_cycles,7
erodium_smu,bench_latency_min_cycles,7
erodium_smu,bench_stencils_per_cycle,32
erodium_smu,cell_area_um2,2307.31
erodium_smu,core_area_um2,62544
erodium_smu,die_area_um2,63741
erodium_smu,excepted_endpoints,576
erodium_smu,exceptions,18
erodium_smu,hold_slack_ns,0.01083
erodium_smu,latency_spread_cycles,0
erodium_smu,max_delays_ns,0.941176
erodium_smu,period_ns,0.941176
erodium_smu,power_mw,408.829
erodium_smu,setup_slack_ns,0.017336
erodium_smu,stencils_per_lane_cycle,1
erodium_smu,synth_cells,6206
erodium_smu,timed_endpoints,29078
erodium_smu,wire_length_um,153410
erodium_smu_1200,bench_lanes,4
erodium_smu_1200,bench_latency_max_cycles,7
erodium_smu_1200,bench_latency_min_cycles,7
erodium_smu_1200,bench_stencils_per_cycle,32
erodium_smu_1200,cell_area_um2,2312.27
erodium_smu_1200,core_area_um2,62544
erodium_smu_1200,die_area_um2,63741
erodium_smu_1200,excepted_endpoints,576
erodium_smu_1200,exceptions,18
erodium_smu_1200,hold_slack_ns,0.010378
erodium_smu_1200,latency_spread_cycles,0
erodium_smu_1200,max_delays_ns,0.833333
erodium_smu_1200,period_ns,0.833333
erodium_smu_1200,power_mw,460.724
erodium_smu_1200,setup_slack_ns,0.011443
erodium_smu_1200,stencils_per_lane_cycle,1
erodium_smu_1200,synth_cells,6201
erodium_smu_1200,timed_endpoints,29062
erodium_smu_1200,wire_length_um,156869
erodium_smu_h128,bench_lanes,4
erodium_smu_h128,bench_latency_max_cycles,7
erodium_smu_h128,bench_latency_min_cycles,7
erodium_smu_h128,bench_stencils_per_cycle,32
erodium_smu_h128,cell_area_um2,2301.35
erodium_smu_h128,core_area_um2,55842.9
erodium_smu_h128,die_area_um2,57024.5
erodium_smu_h128,excepted_endpoints,568
erodium_smu_h128,exceptions,18
erodium_smu_h128,hold_slack_ns,0.010515
erodium_smu_h128,latency_spread_cycles,0
erodium_smu_h128,max_delays_ns,0.941176
erodium_smu_h128,period_ns,0.941176
erodium_smu_h128,power_mw,409.307
erodium_smu_h128,setup_slack_ns,0.044763
erodium_smu_h128,stencils_per_lane_cycle,1
erodium_smu_h128,synth_cells,6160
erodium_smu_h128,timed_endpoints,29018
erodium_smu_h128,wire_length_um,156098
smu_slice,bench_lanes,4
smu_slice,bench_latency_max_cycles,7
smu_slice,bench_latency_min_cycles,7
smu_slice,bench_stencils_per_cycle,32
smu_slice,cell_area_um2,1345.81
smu_slice,core_area_um2,6525.05
smu_slice,die_area_um2,6774.13
smu_slice,excepted_endpoints,0
smu_slice,exceptions,2
smu_slice,hold_slack_ns,0.006109
smu_slice,period_ns,0.941176
smu_slice,power_mw,50.1705
smu_slice,setup_slack_ns,0.012563
smu_slice,synth_cells,6033
smu_slice,timed_endpoints,10470
smu_slice,wire_length_um,131161
smu_slice_1200,bench_lanes,4
smu_slice_1200,bench_latency_max_cycles,7
smu_slice_1200,bench_latency_min_cycles,7
smu_slice_1200,bench_stencils_per_cycle,32
smu_slice_1200,cell_area_um2,1333.44
smu_slice_1200,core_area_um2,6525.05
smu_slice_1200,die_area_um2,6774.13
smu_slice_1200,excepted_endpoints,0
smu_slice_1200,exceptions,2
smu_slice_1200,hold_slack_ns,0.004904
smu_slice_1200,period_ns,0.833333
smu_slice_1200,power_mw,56.2655
smu_slice_1200,setup_slack_ns,0.003609
smu_slice_1200,synth_cells,6033
smu_slice_1200,timed_endpoints,10470
smu_slice_1200,wire_length_um,131294
smu_slice_h128,bench_lanes,4
smu_slice_h128,bench_latency_max_cycles,7
smu_slice_h128,bench_latency_min_cycles,7
smu_slice_h128,bench_stencils_per_cycle,32
smu_slice_h128,cell_area_um2,1332.67
smu_slice_h128,core_area_um2,5738.34
smu_slice_h128,die_area_um2,5972.55
smu_slice_h128,excepted_endpoints,0
smu_slice_h128,exceptions,2
smu_slice_h128,hold_slack_ns,0.008692
smu_slice_h128,period_ns,0.941176
smu_slice_h128,power_mw,50.2145
smu_slice_h128,setup_slack_ns,0.019438
smu_slice_h128,synth_cells,6005
smu_slice_h128,timed_endpoints,10410
smu_slice_h128,wire_length_um,125437
