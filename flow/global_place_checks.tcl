# Global placement checks

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_2_global_place

check_constraints
check_supplies
check_macros
