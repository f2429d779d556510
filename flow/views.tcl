# Hand-off views

set flow_dir $::env(FLOW_DIR)
set view_dir $flow_dir/views
set constraints_dir [file normalize [file join [file dirname [info script]] .. constraints]]
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : ""}]
set corner_labels {slow SS fast FF}
if {$view ni {layout slow fast calibrate_slow calibrate_fast func shift}} {
  error "VIEW is '$view', but must be layout, slow, fast, calibrate_slow, calibrate_fast, func or shift"
}
set view_corner [regsub {^calibrate_} $view {}]
if {$view_corner in {slow fast} && $view_corner ni $::env(CORNERS)} {
  error "VIEW is $view, but the corners are $::env(CORNERS)"
}

# Check the inputs
set inputs [list $flow_dir/6_final.odb]
if {$view eq "layout"} {
  lappend inputs $flow_dir/6_final.gds $flow_dir/6_final.spef
} else {
  lappend inputs $flow_dir/6_final.spef
}
if {$view in {slow fast func}} {
  lappend inputs $constraints_dir/mtp_func.sdc
} elseif {$view eq "shift"} {
  lappend inputs $constraints_dir/mtp_shift.sdc
}
foreach file $inputs {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
file mkdir $view_dir
source [file join [file dirname [info script]] boxes.tcl]
source [file join [file dirname [info script]] model_top.tcl]

switch $view {
  layout {
    read_db $flow_dir/6_final.odb
    source [file join [file dirname [info script]] netlist.tcl]
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    proc microns {value} {
      return [string trimright [string trimright [format %.4f [expr {$value / double($::dbu)}]] 0] .]
    }

    # Find the keep-out from its routing obstructions
    set keepout {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getRoutingLevel] <= 4} {
        lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set keepout [lsort -unique $keepout]
    if {[llength $keepout] != 1} {
      error "expected one keep-out box on M1 to M4, found [llength $keepout]: $keepout"
    }
    set keepout [lindex $keepout 0]
    lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1

    # Stop on any cell or supply shape below M5 inside the keep-out
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] < $keep_x1 && [$box xMax] > $keep_x0 && [$box yMin] < $keep_y1 && [$box yMax] > $keep_y0} {
        error "[$inst getName] lies in the keep-out"
      }
    }
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} {
            set level [[$box getTechLayer] getRoutingLevel]
          } elseif {[$box getTechVia] ne "NULL"} {
            set level [[[$box getTechVia] getBottomLayer] getRoutingLevel]
          } else {
            set level [[[$box getBlockVia] getBottomLayer] getRoutingLevel]
          }
          if {$level <= 4 && [$box xMin] < $keep_x1 && [$box xMax] > $keep_x0
              && [$box yMin] < $keep_y1 && [$box yMax] > $keep_y0} {
            error "[$net getName] has a shape below M5 in the keep-out"
          }
        }
      }
    }
    set rows_cut {}
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] <= $keep_x0 && [$box xMax] >= $keep_x1 && [$box yMin] <= $keep_y0 && [$box yMax] >= $keep_y1} {
        set rows_cut [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    puts "Keep-out [lmap value $keepout {expr {$value / double($dbu)}}] um, rows cut at [lmap value $rows_cut {expr {$value / double($dbu)}}] um"

    # Collect the supply pin shapes by layer
    set supply_pins {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict lappend supply_pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    puts "Supply pin shapes: [dict map {layer shapes} $supply_pins {llength $shapes}]"

    # Write the abstract
    # write_abstract_lef blocks every used layer over the whole outline, the keep-out and the
    # supply pins included. The obstructions are therefore rewritten to leave M1 to M4 and the
    # implant layers open over the keep-out for the monitor, and M8 and M9 open over the supply
    # pins for the chip's grid.
    set lef $view_dir/mtp.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set channel [open $lef]
    set text [read $channel]
    close $channel
    if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text section body]} {
      error "$lef has no obstruction section"
    }
    set obstructions {}
    foreach line [split [string range $text {*}$body] \n] {
      if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        continue
      }
      if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        error "unexpected line in the obstructions of $lef: $line"
      }
      dict lappend obstructions $layer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    }
    set section_text "\n  OBS\n"
    dict for {layer boxes} $obstructions {
      set tech_layer [$tech findLayer $layer]
      if {[$tech_layer getType] ne "ROUTING" || [$tech_layer getRoutingLevel] <= 4} {
        set holes [list $keepout]
      } elseif {[dict exists $supply_pins $layer]} {
        set holes [dict get $supply_pins $layer]
      } else {
        set holes {}
      }
      append section_text "    LAYER $layer ;\n"
      foreach box $boxes {
        foreach rect [subtract_boxes $box $holes] {
          append section_text "     RECT  [join [lmap value $rect {microns $value}] { }] ;\n"
        }
      }
    }
    append section_text "  END\n"
    set text [string replace $text {*}$section $section_text]
    # Allow the mirrored orientations, which keep every layer's direction.
    if {![regsub {(\n\s*SIZE [^\n]*;\n)} $text "\\1  SYMMETRY X Y ;\n" text]} {
      error "$lef has no SIZE line"
    }
    set channel [open $lef w]
    puts -nonewline $channel $text
    close $channel
    puts [format "Wrote %s: %.3f x %.3f um, %d pins" $lef [expr {[$die dx] / double($dbu)}] \
      [expr {[$die dy] / double($dbu)}] [llength [$block getBTerms]]]

    # Write the netlists
    # The simulation netlist leaves out the cells without signal pins (taps, fillers and
    # decaps). The LVS netlist keeps every cell and its supply pins.
    write_netlist $view_dir/mtp.v
    write_verilog -include_pwr_gnd $view_dir/mtp_lvs.v
    puts "Wrote $view_dir/mtp.v and $view_dir/mtp_lvs.v"

    # Copy the layout and the parasitics
    file copy -force $flow_dir/6_final.gds $view_dir/mtp.gds
    file copy -force $flow_dir/6_final.spef $view_dir/mtp.spef
    puts "Copied 6_final.gds and 6_final.spef to $view_dir"
  }

  slow -
  fast {
    # Load this corner alone
    # With both corners in one session, the fast model took the slow corner's clock-to-output,
    # which hides hold misses at the top.
    set ::env(CORNERS) $view
    source [file join [file dirname [info script]] setup.tcl]
    set ::clock_tree_built 1
    read_db $flow_dir/6_final.odb
    read_spef -corner $view $flow_dir/6_final.spef

    # Read the func constraints without their drivers
    # The flow's constraints leave scan_en free, so the model would carry scan_en's 6 ns bound
    # as its worst setup arc. write_timing_model adds the driving cell's delay to every arc,
    # through the clock port too, so set_driving_cell is held back while the constraints are read.
    set ::env(SDC_FILE) $constraints_dir/mtp_func.sdc
    set ::held_drivers {}
    rename set_driving_cell set_driving_cell_kept
    proc set_driving_cell {args} {
      lappend ::held_drivers $args
    }
    read_constraints
    rename set_driving_cell {}
    rename set_driving_cell_kept set_driving_cell
    puts "Held back [llength $::held_drivers] set_driving_cell commands"

    # Write the model
    # write_timing_model leaves out every set_timing_derate (a model written with all derates at 1
    # is the same file), so this model is nominal. The calibration step below puts the derates in.
    set label [dict get $corner_labels $view]
    set work_dir $flow_dir/views_work
    file mkdir $work_dir
    set liberty $work_dir/mtp_$label.raw.lib
    write_timing_model -scene $view -library_name mtp_$label -cell_name mtp $liberty

    # Measure the budget references
    # Sign-off counts each port budget from the register nearest the mean clock arrival, launched
    # at its late arrival and captured at its early one. Both are taken from the pin, with the
    # clock port's driver held back.
    sta::worst_slack_cmd max
    set references {}
    foreach clock {clk cfg_clk} {
      set chosen [array names ::clock_arrival::chosen $clock,*]
      if {[llength $chosen] != 1} {
        error "the constraints count the ports of $clock from [llength $chosen] registers, not one"
      }
      set pin $::clock_arrival::chosen([lindex $chosen 0])
      set vertex [lindex [$pin vertices] 0]
      set times {}
      foreach side {min max} {
        set key [list $clock $view rise]
        set edges [::clock_arrival::edges $vertex rise $side]
        if {![dict exists $edges $key]} {
          error "no $side arrival of $clock at [get_full_name $pin]: [dict keys $edges]"
        }
        lappend times [format %.1f [expr {[dict get $edges $key] * 1e12}]]
      }
      lappend references [format "%s %s and %s ps" $clock {*}$times]
      puts "Budget reference of $clock: [get_full_name $pin], early [lindex $times 0] ps, late [lindex $times 1] ps"
    }

    # Give the model the outline's area and the budget references
    # write_timing_model gives the cells' area. The port budgets count from a register's clock
    # arrival, which the model can't show, so it goes in the library comment.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set area [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]
    set comment "mode func, scan_en low; port budgets count from the early and late clock arrival at the reference register: [join $references {, }]"
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    if {![regsub {\n(\s*)comment\s*:\s*"[^"]*"\s*;} $text "\n\\1comment : \"$comment\";" text]} {
      error "$liberty has no comment line"
    }
    if {![regsub {(\n\s*cell\s*\(\s*"?mtp"?\s*\)\s*\{\s*\n\s*area\s*:\s*)[0-9.eE+-]+} $text "\\1[format %.3f $area]" text]} {
      error "$liberty has no area for mtp"
    }

    # Turn the supply ports into supply pins
    # write_timing_model writes VDD and VSS as signal inputs, which a netlist would then have to
    # connect.
    if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
      error "$liberty has no nominal voltage"
    }
    set voltage_maps ""
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set type [dict get {POWER primary_power GROUND primary_ground} [$bterm getSigType]]
      set name [$bterm getName]
      set level [expr {$type eq "primary_power" ? $voltage : 0.0}]
      append voltage_maps "  voltage_map ($name, $level);\n"
      set pattern [string map [list NAME $name] {\n(\s*)pin\("NAME"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}}]
      set replacement "\n\\1pg_pin(\"$name\") \{\n\\1  voltage_name : \"$name\";\n\\1  pg_type : $type;\n\\1\}"
      if {![regsub $pattern $text $replacement text]} {
        error "$liberty has no input pin $name to turn into a supply pin"
      }
    }
    regsub {(\n\s*nom_voltage\s*:\s*[0-9.]+\s*;\n)} $text "\\1$voltage_maps" text
    set channel [open $liberty w]
    puts -nonewline $channel $text
    close $channel
    puts "Wrote $liberty: $comment"

    # Take the flat slack of every port with sign-off's drivers
    foreach arguments $::held_drivers {
      set_driving_cell {*}$arguments
    }
    set channel [open $work_dir/flat_slacks_$label.tsv w]
    puts $channel "# port, setup and hold slack (ps) at $label in the flat netlist, written by views.tcl"
    dict for {port row} [port_slacks] {
      puts $channel [join [concat $port $row] \t]
    }
    close $channel
    puts "Wrote $work_dir/flat_slacks_$label.tsv"
  }

  calibrate_slow -
  calibrate_fast {
    # Time the nominal model of this corner in a top of its own
    set corner $view_corner
    set label [dict get $corner_labels $corner]
    set work_dir $flow_dir/views_work
    set raw $work_dir/mtp_$label.raw.lib
    set flat_file $work_dir/flat_slacks_$label.tsv
    foreach file [list $raw $flat_file $view_dir/mtp.lef $view_dir/mtp_func.sdc] {
      if {![file readable $file]} {
        error "$file is missing"
      }
    }
    source $::env(PLATFORM_TCL)
    load_model_top $corner $raw $view_dir/mtp.lef $work_dir/mtp_top.v
    set text [read_text $raw]
    constrain_model_top [read_budgets $view_dir/mtp_func.sdc] [model_references $text]
    set model [port_slacks]

    # Read the flat slacks
    set flat {}
    foreach row [read_table $flat_file 3] {
      dict set flat [lindex $row 0] [lrange $row 1 2]
    }

    # Find each pin's shift
    # An input's setup and hold constraints each move by the model's excess slack over the flat
    # netlist's, so both sides match it. An output has one clock-to-output arc for both, which
    # the chip derates late in setup and early in hold. It moves until hold matches, because the
    # outputs' hold is the tighter side, as long as setup stays no better than flat.
    set shifts {}
    set rows {}
    set conflicts {}
    dict for {port row} $model {
      if {$port in {clk cfg_clk}} {
        continue
      }
      if {![dict exists $flat $port]} {
        error "$flat_file has no line for $port"
      }
      lassign $row model_max model_min
      lassign [dict get $flat $port] flat_max flat_min
      foreach side {max min} model_slack [list $model_max $model_min] flat_slack [list $flat_max $flat_min] {
        if {($model_slack eq "") != ($flat_slack eq "")} {
          error "$port has a $side path [expr {$model_slack eq "" ? "only in the flat netlist" : "only in the model"}]"
        }
      }
      if {$model_max eq "" && $model_min eq ""} {
        continue
      }
      if {[get_property [get_ports $port] direction] eq "input"} {
        set setup [expr {$model_max eq "" ? 0.0 : $model_max - $flat_max}]
        set hold [expr {$model_min eq "" ? 0.0 : $model_min - $flat_min}]
        dict set shifts $port setup_rising $setup
        dict set shifts $port hold_rising $hold
        lappend rows [list $port input $setup $hold]
      } else {
        set least [expr {$model_max eq "" ? "" : ($model_max - $flat_max) / 1.05}]
        set most [expr {$model_min eq "" ? "" : ($flat_min - $model_min) / 0.95}]
        if {$most eq ""} {
          set delay $least
        } elseif {$least eq "" || $most >= $least} {
          set delay $most
        } else {
          set delay $least
          lappend conflicts [format "%s (hold %.1f ps better than flat)" $port [expr {0.95 * ($least - $most)}]]
        }
        dict set shifts $port rising_edge $delay
        lappend rows [list $port output $delay ""]
      }
    }
    if {[llength $conflicts]} {
      puts "Outputs whose setup and hold can't both be kept from flat: [join $conflicts {, }]"
    }

    # Move the arcs and write the model
    set liberty $view_dir/mtp_$label.lib
    set lines {}
    set moved {}
    set pin ""
    set type ""
    set table ""
    foreach line [split $text \n] {
      if {[regexp {^    pin\("([^"]+)"\) \{} $line -> name]} {
        set pin $name
        set type ""
      } elseif {[regexp {^    \}} $line]} {
        set pin ""
      } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
      } elseif {[regexp {^\s*(\w+)\([^)]*\) \{} $line -> table]} {
      } elseif {[string match *values(* $line]} {
        if {![regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
          error "unparsed table line in $raw: $line"
        }
        if {$table in {cell_rise cell_fall rise_constraint fall_constraint} && [dict exists $shifts $pin $type]} {
          set delta [dict get $shifts $pin $type]
          set line $head[join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $delta}]}] ,]$tail
          dict set moved $pin 1
        }
      }
      lappend lines $line
    }
    dict for {port types} $shifts {
      if {![dict exists $moved $port]} {
        error "$raw has no arc of $port to move"
      }
    }
    write_text $liberty [join $lines \n]

    # Report the shifts by port group
    set channel [open $work_dir/calibration_$label.tsv w]
    puts $channel "# port, direction, setup or clock-to-output shift and hold shift (ps) at $label, written by views.tcl"
    foreach row $rows {
      puts $channel [join $row \t]
    }
    close $channel
    puts [format "  %-20s %20s %20s" Group "Setup or delay (ps)" "Hold (ps)"]
    dict for {group patterns} $::port_groups {
      set names [lmap port [get_ports $patterns] {get_full_name $port}]
      set setup {}
      set hold {}
      foreach row $rows {
        if {[lindex $row 0] in $names} {
          lappend setup [lindex $row 2]
          if {[lindex $row 3] ne ""} {
            lappend hold [lindex $row 3]
          }
        }
      }
      set cells {}
      foreach values [list $setup $hold] {
        lappend cells [expr {[llength $values] ? [format "%+.1f to %+.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]] : "none"}]
      }
      puts [format "  %-20s %20s %20s" $group {*}$cells]
    }
    puts "Wrote $liberty with [dict size $moved] pins' arcs moved to the flat netlist's slack"
  }

  func -
  shift {
    # Read both corners, the parasitics and the mode's constraints
    # The parasitics come first, because the budgets' reference register is chosen when the
    # constraints are read.
    source [file join [file dirname [info script]] setup.tcl]
    set ::clock_tree_built 1
    read_db $flow_dir/6_final.odb
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $flow_dir/6_final.spef
    }
    set ::env(SDC_FILE) $constraints_dir/mtp_$view.sdc
    read_constraints

    # Write the constraints with every budget resolved
    set sdc $view_dir/mtp_$view.sdc
    write_sdc -no_timestamp $sdc
    foreach corner $::env(CORNERS) {
      puts [format "Mean clock arrival at the registers, mode %s, %s: clk %.1f ps, cfg_clk %.1f ps" $view \
        $corner [mean_clock_arrival clk $corner] [mean_clock_arrival cfg_clk $corner]]
    }
    puts "Wrote $sdc"
  }
}
