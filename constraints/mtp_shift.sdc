# mtp mode shift

set sdc_mode shift

# Hold scan on, so every flip-flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] mtp.sdc]
