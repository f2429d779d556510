# ECO, first session: flavor swaps for setup, slew and hold on the extracted wires
# The swaps are written to 5_3_eco_swaps.txt, and eco_swaps.tcl makes them on the routed database
# in a session of its own: the incremental global route takes the wires off the nets of every cell
# that the resizer swaps, so this session's database is not saved.

source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] vt_swaps.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]
load_extracted_stage 5_2_detail_route
report_state "Before the ECO:"

# Swap flavors
# Without an incremental global route open, a swap crashes in the global router's callback. The
# resizer estimates the nets of the cells that it swaps, so the later steps see those few nets on
# estimated wires; the next session judges all of them on the extracted wires again.
set layout [layout_signature]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -start_incremental
unset_dont_use [get_lib_cells *]

# Bring the registers on the paths of the stream, scan and reset ports within 40 ps of the mean
# clock latency at both corners, against sign-off's 45.45 ps. Buffers above 1,300 registers keep
# their flavor, so that the tree's trunk and the mean stay where they are. On run 9's routed
# database eight rounds swapped 50 buffers, and the worst port register went from 57.4 to 24.0 ps
# at SS but only from 56.3 to 44.8 ps at FF, where most of its lateness is the wire of one
# branch net (a trial session).
set late [balance_port_registers clk {s_axis_* m_axis_* scan_in* scan_out* rst_n} 40 1300 10]
if {$late > 0} {
  puts "Warning: $late port registers of clk stay more than 40 ps after the mean"
}

repair_timing -setup -sequence vt_swap -setup_margin 3 -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
speed_slow_drivers
slow_hold_paths fast 2 30
repair_timing -setup -sequence vt_swap -setup_margin 3 -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
if {[layout_signature] ne $layout} {
  error "a flavor swap changed a cell's layout, place or nets"
}

# Write the swaps
set swaps [open $flow_dir/5_3_eco_swaps.txt w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters [$inst getName]]} {
    puts $swaps [list [$inst getName] $master]
    incr count
  }
}
close $swaps
puts "Wrote $count flavor swaps"
