# mtp clocks and ports

# Mode
# The mode files set sdc_mode. Read alone, as the flow reads it, this file gives the functional
# periods and leaves scan_en free, so shift paths get hold repair too.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
if {$sdc_mode eq "shift"} {
  array set clock_period {clk 10000 cfg_clk 10000}
} else {
  array set clock_period {clk 909 cfg_clk 4000}
}
set crossing_bound [expr {min($clock_period(clk), $clock_period(cfg_clk))}]

# Core clock
create_clock -name clk -period $clock_period(clk) [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name cfg_clk -period $clock_period(cfg_clk) [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Propagate once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs twice as much because their Liberty views are typical only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram*]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Input stream, west edge
set outside [at_mean_arrival clk]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -max 410 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 410 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Output stream, east edge
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max 365 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs
set_input_delay {*}$outside -max 365 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# Scan ports on clk
# Chain 15 holds the cfg_clk flip-flops, so its ports are timed against cfg_clk below.
set scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set scan_budget [expr {0.4 * $clock_period(clk)}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Register port, north edge
set outside [at_mean_arrival cfg_clk]
set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$outside -max 2000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 2000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# Scan ports on cfg_clk
set scan_budget [expr {0.4 * $clock_period(cfg_clk)}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# Scan enable in the flow
if {$sdc_mode eq "flow"} {
  # Give scan_en the 6 ns that shift mode leaves it after its 4 ns budget. The flow times it at
  # the functional period, in which it never switches.
  set_max_delay 6000 -from [get_ports scan_en]
}

# Crossings between clk and cfg_clk
# Every crossing enters a sync_cell or carries handshake data that stays stable until the
# synchronized request is seen. Each direction is bounded to the shorter period, so the bits of
# a word arrive within one receiving cycle of each other.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk] $crossing_bound
# No hold check from clk to cfg_clk, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# Bound cfg_clk to clk the same way, for the same reason.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk] $crossing_bound
# No hold check from cfg_clk to clk, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Handshakes
# The status age and limit bounds take one handshake round trip as one cfg_clk cycle, with
# one late resolution. The side in clk spends 4 clk cycles of it, so the path into the clk
# synchronizer and the path back into the cfg_clk one get Tf - 4 Tc (364 ps) together, half
# each, from the launching clock pin to the first stage, setup included. The periods are the
# functional ones in every mode.
set handshake_bound [expr {(4000 - 4 * 909) / 2}]
foreach crossing {u_config_crossing u_status_crossing} {
  foreach signal {request acknowledge} {
    set_max_delay -ignore_clock_latency -from [get_cells "$crossing/$signal\$*"] \
      -to [get_cells "$crossing/u_${signal}_sync/first_stage*"] $handshake_bound
  }
}

# Resets
# rst_n and cfg_rst_n are asynchronous and enter a reset_sync directly. Each is tied to its clock
# only so that the synchronizer's first stage is a constrained endpoint.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
# Bound rst_n to one clk period, as it has no phase relation to clk.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clock_period(clk)
# No hold check on rst_n, for the same reason.
set_false_path -hold -from [get_ports rst_n]
# Bound cfg_rst_n to one cfg_clk period, as it has no phase relation to cfg_clk.
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] $clock_period(cfg_clk)
# No hold check on cfg_rst_n, for the same reason.
set_false_path -hold -from [get_ports cfg_rst_n]
