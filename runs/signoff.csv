name,figure,value
mtp,bench_alternating_pair_cycles,15
mtp,bench_level3_block_cycles,12
mtp,bench_small_triangle_cycles,3.929
mtp,cell_area_um2,17277.4
mtp,cell_power_mw,55.0648
mtp,core_area_um2,57429.2
mtp,die_area_um2,58498.4
mtp,excepted_endpoints,352
mtp,exceptions,10
mtp,hold_slack_ns,0.004172
mtp,max_delays_ns,14.909
mtp,period_ns,0.909
mtp,power_mw,108.22
mtp,setup_slack_ns,0.005812
mtp,synth_cells,110351
mtp,timed_endpoints,69611
mtp,wire_length_um,857273
