# Detailed placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_2_global_place

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Open the scan loops
# Until stitching, each SI takes its own flop's QN. The repair treats that pin as one more load
# on a critical net and once strung 39 buffers in front of it, so the loops stay open while it
# runs.
set loops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL" && [$scan_input getNet] eq [[$inst findITerm QN] getNet]} {
      $scan_input disconnect
      lappend loops $inst
    }
  }
}
puts "Opened [llength $loops] scan loops"

# SLVT is open to the repair
# Synthesis leaves about 22% of the cells SLVT against a limit of 25%, and the timing-driven
# placement's own repair takes that to about 18%. On release 1.1's netlist, a repair kept to LVT
# and RVT left -23.7 ps on triangle setup's edge adders, and one open to SLVT met timing (+1.7 ps)
# with 7 more cells and the SLVT share unchanged at 17.7%. The floorplan check holds the limit.

# Repair setup with ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# Close the scan loops, then legalize again
foreach inst $loops {
  [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
}
puts "Closed [llength $loops] scan loops"
detailed_placement
check_placement -verbose
check_supplies

save_stage 3_3_place
write_def $flow_dir/3_3_place.def

# Report timing at both corners
estimate_parasitics -placement
check_constraints
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/place_hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 100 -format end > $report_dir/place_setup_ends.rpt
report_checks -path_delay max -scenes slow -from [get_ports scan_en] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/place_scan_enable.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

# Count cells by unit and by Vt
set units {}
set flavors {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set path [split [$inst getName] /]
  dict incr units [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
  dict incr flavors $vt
}
set summary [open $report_dir/place_cells.rpt w]
puts $summary "Cells $cells"
dict for {vt count} $flavors {
  puts $summary [format "Vt %-4s %6d %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  puts $summary [format "Unit %-32s %6d" $unit $count]
}
close $summary
puts [exec cat $report_dir/place_cells.rpt]
