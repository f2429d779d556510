name,figure,value
mtp,bench_alternating_pair_cycles,15
mtp,bench_level3_block_cycles,12
mtp,bench_small_triangle_cycles,3.929
mtp,cell_area_um2,16866.1
mtp,cell_power_mw,45.6871
mtp,core_area_um2,57429.2
mtp,die_area_um2,58498.4
mtp,excepted_endpoints,352
mtp,exceptions,10
mtp,hold_slack_ns,0.003268
mtp,max_delays_ns,14.909
mtp,period_ns,0.909
mtp,power_mw,98.814
mtp,setup_slack_ns,0.012725
mtp,synth_cells,108477
mtp,timed_endpoints,67181
mtp,wire_length_um,800487
