# Clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] macro_clocks.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
source [file join [file dirname [info script]] useful_skew.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]
load_stage 4_1_scan_stitch

# Let the repairs size the scan flip-flops
# Synthesis may not use them, but the block register's outputs cross the block to the lanes.
unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]

# Take the clock gates and the SRAM clock pins off the clock nets
# The gates of the record decoder, the triangle setup and the block gather's record, origin, hold
# and keep registers are enabled in 2% to 21% of the workload's cycles. They stay above their own
# subtrees, so that those subtrees idle with them.
set kept_gates {
  u_record_decoder/* u_triangle_setup/* u_block_gather/hold* u_block_gather/keep*
  u_block_gather/u_record_gate/* u_block_gather/u_*_origin_gate/*
}
set gating [take_out_gates $kept_gates]
disconnect_sram_clocks

# Build the tree of both clocks
# Dummy loads are left out. They even out the leaf loads of the registers, which the gate copies
# replace below, and cost 1.7 mW at TT on the workload.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS)

# Move the leaf buffers that the tree left across an SRAM from their registers
move_far_leaves 10

# Put the gates back at the leaves
put_gates_at_leaves $gating ICGx4_ASAP7_75t_L \
  {8 BUFx4f_ASAP7_75t_L 16 BUFx6f_ASAP7_75t_L 1000000 BUFx12f_ASAP7_75t_L} 40

# Size the leaf buffers for the gate copies that they now drive
shrink_leaf_buffers BUFx4f_ASAP7_75t_L

# Hang the SRAM clock pins on the register tree, three buffer stages ahead of the registers
reconnect_sram_clocks 3
separate_sram_branches

# Reorder the chains by clock leaf
set chains {}
foreach chain [read_chains $flow_dir/4_1_scan_chains.txt] {
  set ordered [order_by_leaf $chain]
  restitch_chain $chain $ordered
  lappend chains $ordered
}
write_chains $chains $flow_dir/4_2_scan_chains.txt

# Read the constraints again with propagated clocks
# The port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_constraints

# Buffer the enables, which now reach every leaf of their gate, then legalize
estimate_parasitics -placement
repair_design
detailed_placement

# Report the tree before repair
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1 > $report_dir/cts_latency.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, give the captures that it leaves within its margin a later clock, then repair
# hold with a margin and legalize
# A BUFx2 of RVT delays a single clock pin by about 18 ps at SS. On release 1.1's first tree, the
# two captures that the repair left under 0 ps went from -11.3 and -4.3 ps to +7.1 and over +11 ps
# with a buffer each, and the worst setup slack to +2.2 ps (a trial on the stage's database).
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# Leave the port registers' clocks alone, since sign-off holds them within 45.45 ps of the mean
set port_registers [lmap pin [port_register_pins {s_axis_* m_axis_* scan_in* scan_out* rst_n}] {
  get_full_name [$pin instance]
}]
puts "Delayed [delay_early_captures BUFx2_ASAP7_75t_R 25 5 $::env(SETUP_SLACK_MARGIN) 3 $port_registers] register clock pins"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

save_stage 4_2_cts

# Report the tree and timing at both corners
estimate_parasitics -placement
check_constraints
report_clock_skew -setup -digits 1 > $report_dir/cts_skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/cts_skew.rpt
report_clock_latency -digits 1 > $report_dir/cts_latency.rpt
puts [exec cat $report_dir/cts_skew.rpt]
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/cts_hold.rpt
report_port_registers clk {s_axis_* m_axis_* scan_in* scan_out* rst_n} 45.45
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
