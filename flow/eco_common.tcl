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

# Read a stage database with its extracted wires ahead of the constraints
# The constraints take the register nearest the mean clock arrival as the ports' reference pin,
# and pick it on the wires that the session has when they are read. In run 10, read ahead of the
# wires, they chose a register for which s_axis_tuser[1] kept +11.3 ps, while sign-off's choice
# left -1.0 ps on the same path (-0.3 ps in a session that read the wires first).
proc load_extracted_stage {name} {
  read_db $::flow_dir/$name.odb
  read_parasitics
  read_constraints
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_dont_use $::env(DONT_USE_CELLS)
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
