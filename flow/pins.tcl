# Pin placement

# Read the pin map
# Integration floorplans from the abstract of release 1.0, so every signal pin takes its layer and
# shape from that release's final database rather than from the pin placer.
source [file join [file dirname [info script]] pin_map_read.tcl]
set pin_map_file [file join [file dirname [info script]] pin_map.tsv]
set pin_map [read_pin_map $pin_map_file]

# Stop on a port without a line or a line without a port
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unmapped {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $pin_map [$bterm getName]]} {
    lappend unmapped [$bterm getName]
  }
}
if {[llength $unmapped]} {
  error "[llength $unmapped] ports have no line in $pin_map_file: [lrange $unmapped 0 9]"
}
set portless {}
dict for {name shape} $pin_map {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend portless $name
  }
}
if {[llength $portless]} {
  error "[llength $portless] lines of $pin_map_file name no port: [lrange $portless 0 9]"
}

# Place and fix every signal pin
# FIRM keeps the pin placer and the global placer off the pins.
dict for {name shape} $pin_map {
  lassign $shape direction layer x_min y_min x_max y_max
  set bterm [$block findBTerm $name]
  if {[$bterm getIoType] ne $direction} {
    error "$name is an [$bterm getIoType] port, but $pin_map_file has it as $direction"
  }
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    error "$pin_map_file places $name on $layer, which the technology does not have"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $tech_layer $x_min $y_min $x_max $y_max
  $bpin setPlacementStatus FIRM
}
puts "Placed [dict size $pin_map] signal pins from $pin_map_file"
