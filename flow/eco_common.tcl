# Procedures shared by the ECO's sessions

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

# Read the extracted wires into each corner
# Each ECO session does this once. Run 9's ECO, in one session, read them again after each step of
# flavor swaps inside the incremental global route, and crashed (signal 11) four times at such a
# step or after it.
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::flow_dir/5_3_eco_start.spef
  }
}

proc report_state {title} {
  puts $title
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

proc violation_count {} {
  expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]
    + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
