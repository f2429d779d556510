name,figure,value
mtp,bench_alternating_pair_cycles,14
mtp,bench_level3_block_cycles,12
mtp,bench_small_triangle_cycles,4
mtp,cell_area_um2,16583
mtp,cell_power_mw,45.2593
mtp,core_area_um2,57429.2
mtp,die_area_um2,58498.4
mtp,excepted_endpoints,360
mtp,exceptions,11
mtp,hold_slack_ns,0.003397
mtp,max_delays_ns,15.091
mtp,period_ns,0.909
mtp,power_mw,98.3769
mtp,setup_slack_ns,0.022945
mtp,synth_cells,109675
mtp,timed_endpoints,67069
mtp,wire_length_um,773000
