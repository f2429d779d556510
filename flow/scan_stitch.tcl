# Scan chain stitching

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
load_stage 3_3_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk cfg_clk}} {
    error "[$inst getName] is clocked from '$port', not from clk or cfg_clk"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend flops $port [list [$inst getName] $x $y]
}
foreach port {clk cfg_clk} {
  puts "[llength [dict get $flops $port]] flops on $port"
}

# Order the chains
# Chains 0 to 14 share the clk flops, and chain 15 takes every cfg_clk flop, so that no chain
# mixes the clocks. Bands of ten rows keep the hops short across a half column.
set band [expr {10 * 0.27}]
set chains [column_chains [dict get $flops clk] 15 $band]
lappend chains {*}[column_chains [dict get $flops cfg_clk] 1 $band]

# Keep the synchronizers' first stages off the chain ends
# The crossing check fails a chain that ends on a synchronizer's first stage, so such a flop
# trades places with the one before it.
set chain_index 0
foreach chain $chains {
  set last [lindex $chain end]
  if {[regexp {_sync/first_stage} $last]} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
    lset chains $chain_index $chain
    puts "Moved $last off the end of chain $chain_index"
  }
  incr chain_index
}

# Stitch each chain from scan_in to scan_out
# SDFH has QN only, so each flop passes its scan input on inverted.
set record [open $flow_dir/4_1_scan_chains.txt w]
set chain_index 0
foreach chain $chains {
  set previous [port_input_net "scan_in\[$chain_index\]"]
  set position 0
  foreach name $chain {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net [$inst findITerm QN] "scan_chain_${chain_index}_$position"]
    puts $record "$chain_index $position [clock_port [[$inst findITerm CLK] getNet]] $name"
    incr position
  }
  drive_port "scan_out\[$chain_index\]" $previous
  puts "Chain $chain_index: [llength $chain] flops from [lindex $chain 0] to [lindex $chain end]"
  incr chain_index
}
close $record

# Buffer the long scan nets, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_supplies

save_stage 4_1_scan_stitch

# Report timing at both corners
estimate_parasitics -placement
check_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
