# Routing and timing ECO
# Each step runs in an OpenROAD session of its own and reads the extracted wires at most once:
# - eco_extract.tcl extracts the routed wires of 5_2_detail_route into 5_3_eco_start.spef;
# - eco_search.tcl finds flavor swaps for setup, slew and hold on them (5_3_eco_swaps.txt);
# - eco_swaps.tcl makes the swaps on the routed database, which keeps every wire
#   (5_3_eco_swapped);
# - eco_repair.tcl judges that database on the extracted wires, and repairs what fails by new and
#   moved cells, whose nets it routes again (5_3_eco).

foreach script {eco_extract eco_search eco_swaps eco_repair} {
  puts "ECO step $script"
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [file join [file dirname [info script]] $script.tcl] >@ stdout 2>@ stderr
}
