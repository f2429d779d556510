# Global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_1_scan

# Buffer the ports
buffer_ports

# Place the pins from the pin map again, then the cells
source [file join [file dirname [info script]] pins.tcl]
# Placement is timing-driven. Without it, release 1.1's netlist placed triangle setup's edge adders
# across 180 um of the block, and the repair after placement left -55.9 ps (product_carry to edge_j,
# 75 ps of wire buffers from the start register), where release 1.0's netlist had left -1.4 ps.
# Each of its two net reweights repairs the whole netlist on one thread; in the trial on that
# netlist the first took about 25 minutes.
global_placement -routability_driven -timing_driven -density $::env(PLACE_DENSITY)

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
# The placer leaves a few cells over the keep-out, where no row runs. Legalizing here lets the
# floorplan check and the early sign-off judge the positions that the cells keep.
detailed_placement
check_placement -verbose

# Connect the supply pins of the scan flops and the new buffers
global_connect

save_stage 3_2_global_place
