# Detailed routing

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 5_1_global_route

# Route signals and clocks on M2 to M7, below the power-only M8 and M9
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Stop after nine passes
# Back-end run 3 reached its last 4 violations in its eighth pass and kept them in the ninth.
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -droute_end_iter 8 -verbose 1

# Check antennas and open nets
set antenna_nets [check_antennas -report_file $report_dir/5_2_antennas.rpt]
if {![string is integer -strict $antenna_nets] || $antenna_nets > 0} {
  error "$antenna_nets nets break antenna rules"
}
if {![design_is_routed]} {
  error "some nets are not routed"
}

save_stage 5_2_detail_route

# Count the router's violations
set report [exec cat $report_dir/5_2_route_drc.rpt]
puts "Router violations: [llength [regexp -all -inline {violation type:} $report]]"
report_design_area
