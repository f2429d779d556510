# Extraction of the routed database for the ECO
# Run in a session of its own: extraction leaves its RC network in the block, and in the ECO's
# session the incremental global route then took the wires off the nets of swapped cells under
# that network. Run 9's ECO crashed (signal 11) three times after such swaps, at different steps.

source [file join [file dirname [info script]] setup.tcl]
read_db $flow_dir/5_2_detail_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_dir/5_3_eco_start.spef
