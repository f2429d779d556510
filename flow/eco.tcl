# Routing and timing ECO
# Each step runs in an OpenROAD session of its own and reads the extracted wires at most once:
# - eco_extract.tcl extracts the routed wires of 5_2_detail_route into 5_3_eco_start.spef;
# - eco_search.tcl finds flavor swaps for setup, slew and hold on them (5_3_eco_swaps.txt);
# - eco_swaps.tcl makes the swaps on the routed database, which keeps every wire
#   (5_3_eco_swapped);
# - eco_repair.tcl judges that database on the extracted wires, and either saves it as 5_3_eco or
#   repairs what fails by new and moved cells and routes their nets globally (5_3_eco_grt);
# - eco_route.tcl then routes those nets in detail (5_3_eco), with jemalloc as in the
#   detailed-route stage.
# Run 9's ECO, in one session, crashed (signal 11) five times after flavor swaps inside the
# incremental global route; the sessions before the router run without jemalloc.

set flow_dir $::env(FLOW_DIR)
proc eco_step {script {preload ""}} {
  puts "ECO step $script"
  set command [list $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [file join $::script_dir $script.tcl]]
  if {$preload ne ""} {
    set command [list env LD_PRELOAD=$preload {*}$command]
  }
  exec {*}$command |& tee $::flow_dir/$script.log >@ stdout
}
set script_dir [file dirname [file normalize [info script]]]
set access_file $flow_dir/5_3_eco_access_pins.txt
file delete -force $flow_dir/5_3_eco.odb $flow_dir/5_3_eco_grt.odb $access_file
foreach script {eco_extract eco_search eco_swaps eco_repair} {
  eco_step $script
}

# Route, and repeat the repair when the router finds a pin without access
# In back-end run 11 the router stopped in its third pass with DRT-1231 on the scan enable pin of
# a flip-flop whose net the repair had not touched. The repair then runs again and reroutes the
# nets of such pins from their global route.
for {set attempt 1} {[file exists $flow_dir/5_3_eco_grt.odb]} {incr attempt} {
  if {![catch {eco_step eco_route $::env(JEMALLOC)} message]} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [exec cat $flow_dir/eco_route.log]]
  if {$attempt >= 3 || [llength $pins] == 0} {
    error "the ECO's detailed route failed: $message"
  }
  set file [open $access_file a]
  foreach {line pin} $pins {
    puts $file $pin
    puts "Pin without access: $pin"
  }
  close $file
  file delete -force $flow_dir/5_3_eco_grt.odb
  eco_step eco_repair
}
if {![file exists $flow_dir/5_3_eco.odb]} {
  error "the ECO wrote no database"
}

# Count the router's violations
set report [exec cat $flow_dir/reports/5_3_route_drc.rpt]
puts "Router violations after the ECO: [llength [regexp -all -inline {violation type:} $report]]"
