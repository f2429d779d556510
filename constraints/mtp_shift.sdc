# mtp mode shift

set sdc_mode shift

# Hold every scan flip-flop in shift, so each takes its scan input.
# The case goes on the flip-flops' SE pins, not on scan_en, because the clock gates' SE pins must
# stay free: with SE held at 1, the stock Liberty view of the ICG cell passes no rising edge in
# OpenSTA, and every register behind a gate copy would go unclocked. The gates are open in shift
# either way, and scan_en is timed to them with its shift budget.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "direction == input && name == SE"]

source [file join [file dirname [info script]] mtp.sdc]
