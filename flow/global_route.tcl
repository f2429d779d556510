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
# The margins take slew up to 30% under the limit. The extracted wires of back-end run 3 left 141
# pins over it on long nets that passed here; with 20% those of run 4 still left pins at up to
# 355 ps against 320, which is 1.39 times the 256 ps that the margin allowed here, so the margin
# must be at least 1 - 1/1.39 = 28%.
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 20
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

# Repair the port paths' hold with a further margin
# The flow loads both corners in one session, where at_mean_arrival counts the port budgets from
# the register nearest the mean over both; signoff loads one corner at a time and counts from the
# register nearest that corner's mean. On back-end run 4's routed database the first scan
# flip-flop behind scan_in[2] had +0.7 ps of hold in the flow and -3.6 ps in signoff. The port
# paths are therefore repaired here with their reference's offset from the mean at each corner
# added to the margin, and 5 ps more, because the extracted wires of run 4 took up to 3.6 ps
# more of hold than the flow's 10 ps margin gives.

# The words for set_input_delay that the constraints used, and {corner ps}: how much later than
# the mean arrival at each corner the register that they count from is clocked
proc port_reference {clock} {
  set chosen [array names ::clock_arrival::chosen $clock,*]
  if {[llength $chosen] != 1} {
    error "the constraints count the ports of $clock from [llength $chosen] registers, not one"
  }
  set pin $::clock_arrival::chosen([lindex $chosen 0])
  set outside [list -clock $clock -reference_pin $pin]
  lassign [::clock_arrival::measure $clock] name pins means
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set offsets {}
  dict for {corner mean} $means {
    dict set offsets $corner [expr {([dict get $times $name $corner] - $mean) * 1e12}]
  }
  return [list $outside $offsets]
}
# scan_en is left out: the modes of signoff hold it constant, so it has no hold check there.
set clk_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid s_axis_tready
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[15]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[15]}]
set port_groups {}
foreach {clock inputs outputs} [list clk $clk_inputs $clk_outputs cfg_clk $cfg_inputs $cfg_outputs] {
  lassign [port_reference $clock] outside offsets
  # A reference clocked late makes the inputs' hold look better than it is, and the outputs' worse.
  set input_margin 5
  set output_margin 5
  dict for {corner offset} $offsets {
    puts [format "Port reference of %s at %s: %+.1f ps from the mean arrival" $clock $corner $offset]
    set input_margin [expr {max($input_margin, 5 + $offset)}]
    set output_margin [expr {max($output_margin, 5 - $offset)}]
  }
  puts [format "Port hold of %s repaired with %.1f ps more on inputs and %.1f ps more on outputs" \
    $clock $input_margin $output_margin]
  set_input_delay {*}$outside -min [expr {-$input_margin}] $inputs
  set_output_delay {*}$outside -min [expr {-$output_margin}] $outputs
  lappend port_groups $outside $inputs $outputs
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach {outside inputs outputs} $port_groups {
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -min 0 $outputs
}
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
