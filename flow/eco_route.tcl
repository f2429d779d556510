# ECO, fourth session: detailed routing of the nets that the repair took the wires off
# The router keeps every net that still has its wires and routes the others along the new global
# route. It stops after nine passes, as in the detailed-route stage.

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 5_3_eco_grt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $report_dir/5_3_route_drc.rpt -droute_end_iter 8 -verbose 1

# Check antennas and open nets
set antenna_nets [check_antennas -report_file $report_dir/5_3_antennas.rpt]
if {![string is integer -strict $antenna_nets] || $antenna_nets > 0} {
  error "$antenna_nets nets break antenna rules"
}
if {![design_is_routed]} {
  error "some nets are not routed"
}
save_stage 5_3_eco
