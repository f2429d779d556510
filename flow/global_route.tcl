# Global routing

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 4_2_cts
unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]

# Set the routing layers and their capacity
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# Two thirds of the first detailed-routing pass's violations in back-end run 3 were on M2, mostly
# end-of-line keep-outs, and a fifth on M3, where the global route had put 60% of its wire with a
# quarter of the tracks held back. Half of the M2 and M3 tracks are held back now, as the platform
# does, to move wire up to M4-M7.
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# Route, and stop on any overflow
pin_access
global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

# Repair slew and capacitance on the routed wires, then legalize
# The margins take slew up to 20% under the limit, because the extracted wires of back-end run 3
# left 141 pins over it on long nets that passed here.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_design.rpt

# Repair setup and hold on the routed wires, then legalize
# The setup margin covers the 24 ps that back-end run 3 lost from here to the extracted wires. Hold
# keeps the flow's margin and is finished on the extracted wires, because a 20 ps margin would
# call for 127 ns of hold delay after the tree against 75 ns at 10 ps.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_timing.rpt
check_placement -verbose
check_supplies

# Check antennas
# The ASAP7 technology file has no antenna rules and the kit no diode, so there is nothing to
# repair, and the check must stay empty.
set antenna_nets [check_antennas -report_file $report_dir/5_1_antennas.rpt]
if {![string is integer -strict $antenna_nets] || $antenna_nets > 0} {
  error "$antenna_nets nets break antenna rules"
}

save_stage 5_1_global_route

# Report timing at both corners
estimate_parasitics -global_routing
check_constraints
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/grt_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
