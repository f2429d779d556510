# Global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_1_scan

# Buffer the ports
buffer_ports

# Place the pins from the pin map again, then the cells
source [file join [file dirname [info script]] pins.tcl]
# Timing-driven placement spent half an hour a net reweight on 140,000 cells, so slack is left to
# the repairs after it.
global_placement -routability_driven -density $::env(PLACE_DENSITY)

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
