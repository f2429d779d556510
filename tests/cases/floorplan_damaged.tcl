# Damaged floorplan

set flow_dir $::env(FLOW_DIR)
set damaged $flow_dir/check_damaged.odb
set check [file join [file dirname [info script]] .. .. flow check_floorplan.tcl]

# Turn one index RAM away from its channel
read_db $flow_dir/3_3_place.odb
set macro [[ord::get_db_block] findInst u_index_ram0/u_macro]
$macro setPlacementStatus PLACED
$macro setOrient MY
write_db $damaged

# Run the check, which must fail on that macro alone
puts "Checking $damaged"
if {![catch {exec env CHECK_DB=$damaged $::env(OPENROAD_EXE) -exit -no_init -no_splash $check 2>@1} output]} {
  puts $output
  error "the floorplan check passed a damaged floorplan"
}
set failed [regexp -all -line {^FAIL } $output]
if {$failed != 1 || ![regexp -line {^FAIL macro_u_index_ram0/u_macro: MY, wanted R0$} $output line]} {
  puts $output
  error "the floorplan check did not fail on the turned macro alone"
}
puts "The check failed as it must: $line"
