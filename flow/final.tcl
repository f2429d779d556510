# Final database and views

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] macro_clocks.tcl]
source [file join [file dirname [info script]] netlist.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]
set ::clock_tree_built 1

# Read the database without the constraints
# The constraints take the register nearest the mean clock arrival as the ports' reference pin, on
# the wires that the session holds when they are read, so they are read after the extraction.
read_db $flow_dir/5_3_eco.odb
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Fill the rows
filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_supplies

# Write the database, DEF and netlist
# The DEF is written before extraction, which drops the router's patches.
save_stage 6_final
write_def $flow_dir/6_final.def
write_netlist $flow_dir/6_final.v

# Extract, and read the parasitics into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_dir/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $flow_dir/6_final.spef
}

# Read and write the constraints
read_constraints
write_sdc -no_timestamp $flow_dir/6_final.sdc

# Report timing at both corners
check_constraints
report_clock_skew -setup -digits 1 > $report_dir/final_skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/final_skew.rpt
report_clock_latency -digits 1 > $report_dir/final_latency.rpt
puts [exec cat $report_dir/final_skew.rpt]
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/final_hold.rpt

# Report the four handshake paths at both corners
# The status age and limit bounds rest on these paths, so a missing one stops the stage.
set handshake_report $report_dir/final_handshakes.rpt
file delete -force $handshake_report
foreach crossing {u_config_crossing u_status_crossing} {
  foreach signal {request acknowledge} {
    set launch [get_cells "$crossing/$signal\$*"]
    set first_stage [get_cells "$crossing/u_${signal}_sync/first_stage*"]
    if {[llength $launch] != 1 || [llength $first_stage] != 1} {
      error "handshake $crossing $signal: found [llength $launch] launching and [llength $first_stage] first-stage flops"
    }
    foreach scene {slow fast} {
      report_checks -path_delay max -scenes $scene -from $launch -to $first_stage -format end -digits 1 \
        >> $handshake_report
    }
  }
}
puts [exec cat $handshake_report]

# Report the port registers' clock latencies against the mean
report_port_registers clk {s_axis_* m_axis_* scan_in* scan_out* rst_n} 45.45

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_cell_usage

# Estimate the static drop at the slow corner
# The platform gives M8 and M9 no resistance, which stops the grid analysis, so both get the
# extraction rules' values first. The SRAM power is the specification's.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [sram_instances] {
  set power [expr {[[$inst getMaster] getName] eq "fakeram7_256x32" ? 1e-3 : 3e-3}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power -corner slow
}
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -voltage_file $report_dir/final_ir_$net.csv
}
