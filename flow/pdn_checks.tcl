# Power grid checks

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_3_pdn

check_supplies
