# Damaged floorplan

set flow_dir $::env(FLOW_DIR)
set source [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/3_3_place.odb"}]
set damaged $flow_dir/check_damaged.odb
set check [file normalize [file join [file dirname [info script]] .. .. flow check_floorplan.tcl]]

# Read the placed design and find the keep-out
read_db $source
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set center_x [expr {[$core xMin] + [$core dx] / 2}]
set center_y [expr {[$core yMin] + [$core dy] / 3}]

# Turn one index RAM away from its channel
set macro [$block findInst u_index_ram0/u_macro]
$macro setPlacementStatus PLACED
$macro setOrient MY

# Close the gap below one vertex RAM
set macro [$block findInst u_vertex_ram1/u_macro]
set below [[$block findInst u_vertex_ram0/u_macro] getBBox]
$macro setPlacementStatus PLACED
$macro setLocation [lindex [$macro getLocation] 0] [$below yMax]

# Move one scan flip-flop into the keep-out and hook its SI to scan_in[0]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
$flop setLocation $center_x $center_y
$flop setPlacementStatus PLACED
set scan_in [[$block findBTerm {scan_in[0]}] getNet]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $scan_in

# Move s_axis_tvalid to the east edge
set port [$block findBTerm s_axis_tvalid]
foreach pin [$port getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $port]
set y [expr {[$die yMin] + [$die dy] / 2}]
odb::dbBox_create $pin [$tech findLayer M6] [expr {[$die xMax] - 100}] [expr {$y - 50}] [$die xMax] [expr {$y + 50}]
$pin setPlacementStatus PLACED

# Route that port's net on M3 and M4 through the keep-out and on M8 over it
# A routed database already has a wire on the net, which must go first.
set net [$port getNet]
if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $center_x [expr {$center_y - 20 * $dbu}]
$encoder addPoint $center_x [expr {$center_y + 20 * $dbu}]
$encoder addTechVia [$tech findVia VIA34]
$encoder addPoint [expr {$center_x + 5 * $dbu}] [expr {$center_y + 20 * $dbu}]
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint [expr {$center_x - 40 * $dbu}] $center_y
$encoder addPoint [expr {$center_x + 40 * $dbu}] $center_y
$encoder end
write_db $damaged

# Run the check, which must fail on exactly these items
set expected {chains keepout_cells keepout_wires macro_u_index_ram0/u_macro pins signal_layers sram_gap_u_vertex_ram1/u_macro sram_stacks}
puts "Checking $damaged"
if {![catch {exec env CHECK_DB=$damaged $::env(OPENROAD_EXE) -exit -no_init -no_splash $check 2>@1} output]} {
  puts $output
  error "the floorplan check passed a damaged floorplan"
}
set failed {}
foreach {line name} [regexp -all -inline -line {^FAIL ([^:]+):.*$} $output] {
  puts $line
  lappend failed $name
}
if {[lsort $failed] ne $expected} {
  puts $output
  error "the floorplan check failed on {[lsort $failed]}, expected {$expected}"
}
file delete $damaged
puts "The check failed on the [llength $expected] damaged items, as it must"
