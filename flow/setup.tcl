# Stage setup

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir
set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_TCL)

# Read both corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}

# Read the constraints, and stop on any name in them that matches nothing
proc read_constraints {} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error $message
  }
  if {[regexp {not found} $log]} {
    error "$::env(SDC_FILE) names objects that the design does not have"
  }
}

# Stop on an unconstrained endpoint, a missing port delay or a timing loop
proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "check_setup is not clean"
  }
}

# Stop on any supply pin without a net, and on any shape or cell off the grid
proc check_supplies {} {
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Planned macro orientations
# Every column faces its channel, so the pins of MY macros face east and those of R0 macros west.
set macro_plan {
  u_descriptor_ram0/u_macro MY
  u_descriptor_ram1/u_macro MY
  u_level_ram/u_macro       MY
  u_block_ram0/u_macro      MY
  u_block_ram1/u_macro      R0
  u_vertex_ram0/u_macro     MY
  u_vertex_ram1/u_macro     MY
  u_index_ram0/u_macro      R0
  u_index_ram1/u_macro      R0
}

# Stop on a macro that is missing, unfixed, turned against the plan, outside the core, off the
# manufacturing grid or on another, or whose signal pins miss the M4 tracks
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set core [$block getCoreArea]
  set grid [$tech getManufacturingGrid]
  set tracks {}
  foreach y [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
    dict set tracks $y 1
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  dict for {name orientation} $::macro_plan {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      error "the planned macro $name is missing"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ne $orientation} {
      error "$name is placed [$inst getOrient], but the plan turns it $orientation"
    }
  }
  if {[llength $macros] != [dict size $::macro_plan]} {
    error "the design has [llength $macros] macros, the plan [dict size $::macro_plan]"
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "[$inst getName] is off the manufacturing grid"
    }
    foreach iterm [$inst getITerms] {
      set pin [$iterm getBBox]
      if {[$iterm getSigType] eq "SIGNAL" && ![dict exists $tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]]} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is off the M4 tracks"
      }
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
          && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
        error "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  puts "[llength $macros] macros placed as planned"
}

# Load a stage database with its constraints and wire models
proc load_stage {name} {
  read_db $::flow_dir/$name.odb
  read_constraints
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_dont_use $::env(DONT_USE_CELLS)
}

# Save a stage database
proc save_stage {name} {
  write_db $::flow_dir/$name.odb
  puts "Wrote $::flow_dir/$name.odb"
}
