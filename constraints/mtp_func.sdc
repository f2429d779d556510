# mtp mode func

set sdc_mode func

# Hold scan off, as in operation, so shift paths and the gates' test enables are not timed here.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mtp.sdc]
