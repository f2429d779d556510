# Hand-off views

# Check the inputs
# A trial view of an earlier stage can name it in VIEW_SOURCE and estimate its parasitics
# instead, with VIEW_PARASITICS set to placement or global_routing.
set flow_dir $::env(FLOW_DIR)
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : ""}]
set stage [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final"}]
set parasitics [expr {[info exists ::env(VIEW_PARASITICS)] ? $::env(VIEW_PARASITICS) : "spef"}]
set corner_labels {slow SS fast FF}
if {$view ne "lef" && !([dict exists $corner_labels $view] && $view in $::env(CORNERS))} {
  error "VIEW is '$view', but must be lef or one of the corners $::env(CORNERS)"
}
if {$parasitics ni {spef placement global_routing}} {
  error "VIEW_PARASITICS is '$parasitics', but must be spef, placement or global_routing"
}
set inputs [list $flow_dir/$stage.odb]
if {$view ne "lef"} {
  lappend inputs $::env(SDC_FILE)
  if {$parasitics eq "spef"} {
    lappend inputs $flow_dir/$stage.spef
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
set view_dir $flow_dir/views
file mkdir $view_dir

if {$view eq "lef"} {
  # Write the abstract with every layer that the block uses blocked over its whole area
  read_db $flow_dir/$stage.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/mtp.lef
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  puts [format "Wrote %s/mtp.lef from %s: %.3f x %.3f um, %d pins" $view_dir $stage \
    [expr {[$die dx] / $unit}] [expr {[$die dy] / $unit}] [llength [$block getBTerms]]]
} else {
  # Load this corner alone
  # With both corners in one session, the fast model took the slow corner's clock-to-output,
  # which hides hold misses at the top.
  set ::env(CORNERS) $view
  source [file join [file dirname [info script]] setup.tcl]

  # Read the database and the constraints without their input drivers
  # write_timing_model adds the driving cell's delay to every arc, through the clock port too, so
  # set_driving_cell is skipped while the constraints are read.
  set ::clock_tree_built 1
  set ::skipped_drivers 0
  rename set_driving_cell set_driving_cell_kept
  proc set_driving_cell {args} {
    incr ::skipped_drivers
  }
  load_stage $stage
  rename set_driving_cell {}
  rename set_driving_cell_kept set_driving_cell
  puts "Skipped $::skipped_drivers set_driving_cell commands"

  # Read the parasitics
  if {$parasitics eq "spef"} {
    read_spef -corner $view $flow_dir/$stage.spef
  } else {
    puts "Estimating parasitics from $parasitics for a trial view"
    estimate_parasitics -$parasitics
  }

  # Write the model
  set label [dict get $corner_labels $view]
  set liberty $view_dir/mtp_$label.lib
  write_timing_model -scene $view -library_name mtp_$label -cell_name mtp $liberty

  # Report the worst arcs of each kind in the written model
  # Delays are taken at the first load point of their tables, and checks are scalar.
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  array set worst {}
  foreach {match group argument type} [regexp -all -inline \
      {(\w+)\s*\(([^)]*)\)|timing_type\s*:\s*(\w+)\s*;} $text] {
    switch -- $group {
      pin {
        set pin [string trim $argument {" }]
      }
      timing {
        set arc combinational
      }
      "" {
        set arc $type
      }
      cell_rise - cell_fall - rise_constraint - fall_constraint {
        set table $group
      }
      rise_transition - fall_transition {
        set table ""
      }
      index_1 {
        set load [lindex [regexp -all -inline {[-+0-9.eE]+} $argument] 0]
      }
      values {
        if {$table eq ""} {
          continue
        }
        set value [lindex [regexp -all -inline {[-+0-9.eE]+} $argument] 0]
        if {![info exists worst($arc)] || $value > [lindex $worst($arc) 0]} {
          set worst($arc) [list $value $pin]
        }
        if {$arc eq "rising_edge" && (![info exists fastest] || $value < $fastest)} {
          set fastest $value
          set fastest_load $load
        }
      }
    }
  }
  foreach arc {rising_edge setup_rising hold_rising} {
    if {![info exists worst($arc)]} {
      error "$liberty has no $arc arc"
    }
  }
  puts [format "Wrote %s from %s: clock to output %.1f to %.1f ps at %g fF (%s), setup %.1f ps (%s), hold %.1f ps (%s)" \
    $liberty $stage $fastest [lindex $worst(rising_edge) 0] $fastest_load [lindex $worst(rising_edge) 1] \
    {*}$worst(setup_rising) {*}$worst(hold_rising)]
}
