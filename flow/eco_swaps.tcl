# ECO, second session: flavor swaps on the routed database

source [file join [file dirname [info script]] setup.tcl]
read_db $flow_dir/5_2_detail_route.odb
set block [ord::get_db_block]

# Swap each listed cell to its new flavor
set count 0
set file [open $flow_dir/5_3_eco_swaps.txt]
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "cannot swap $name to $master_name"
  }
  set old [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(R|L|SL)$} $old {}] ne [regsub {_ASAP7_75t_(R|L|SL)$} $master_name {}]} {
    error "$name would change its layout from $old to $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $file
puts "Swapped $count cells to another flavor on the routed database"

# Check that every net kept its wires
if {![design_is_routed -verbose]} {
  error "some nets are not routed"
}

save_stage 5_3_eco_swapped
