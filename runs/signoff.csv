name,figure,value
smu_slice,bench_lanes,4
smu_slice,bench_latency_max_cycles,7
smu_slice,bench_latency_min_cycles,7
smu_slice,bench_stencils_per_cycle,32
smu_slice,cell_area_um2,1333.11
smu_slice,core_area_um2,6525.05
smu_slice,die_area_um2,6774.13
smu_slice,excepted_endpoints,0
smu_slice,exceptions,2
smu_slice,hold_slack_ns,0.007518
smu_slice,period_ns,0.941176
smu_slice,power_mw,66.3127
smu_slice,setup_slack_ns,0.015256
smu_slice,synth_cells,6033
smu_slice,timed_endpoints,10470
smu_slice,wire_length_um,131820
