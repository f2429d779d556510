# Hand-off views check

set flow_dir $::env(FLOW_DIR)
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$flow_dir/views"}]
set part [expr {[info exists ::env(VIEW_CHECK)] ? $::env(VIEW_CHECK) : ""}]
if {$part ni {model model_slow model_fast func shift}} {
  error "VIEW_CHECK is '$part', but must be model, model_slow, model_fast, func or shift"
}
set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] boxes.tcl]
source [file join [file dirname [info script]] model_top.tcl]

# Stop on a missing or empty view
set views {mtp.gds mtp.lef mtp_SS.lib mtp_FF.lib mtp.v mtp_lvs.v mtp.spef mtp_func.sdc mtp_shift.sdc}
foreach name $views {
  if {![file isfile $view_dir/$name] || [file size $view_dir/$name] == 0} {
    error "the view $view_dir/$name is missing or empty"
  }
}
puts "Found the [llength $views] views in $view_dir: [join $views {, }]"

# Sum the area of rectangles
proc area {rects} {
  set total 0
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    incr total [expr {($x1 - $x0) * ($y1 - $y0)}]
  }
  return $total
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc box_um {box} {
  return "([um [lindex $box 0]], [um [lindex $box 1]]) to ([um [lindex $box 2]], [um [lindex $box 3]])"
}

# Sort a port into its interface
proc interface {name} {
  switch -regexp -- $name {
    {^s_axis_} {return input_stream}
    {^m_axis_} {return output_stream}
    {^(clk|cfg_clk|rst_n|cfg_rst_n|scan_en|scan_in|scan_out)(\[|$)} {return clocks_resets_scan}
    {^cfg_} {return register_port}
  }
  error "port $name belongs to no interface"
}

# Find the worst path from or to a group of ports, as {slack arrival port}
# The figures are taken at once, because the next search frees the paths.
proc worst_port_path {ports direction side corner} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $ports -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $ports -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
  }
  set worst {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      continue
    }
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set points [get_property $end points]
      set port [get_property [lindex $points [expr {$direction eq "input" ? 0 : "end"}]] pin]
      set worst [list $slack [get_property [lindex $points end] arrival] [get_full_name $port]]
    }
  }
  return $worst
}

if {$part eq "model"} {
  # Read the abstract with the platform's technology
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_lef $view_dir/mtp.lef
  set db [ord::get_db]
  set tech [$db getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set master [$db findMaster mtp]
  if {$master eq "NULL"} {
    error "$view_dir/mtp.lef has no macro mtp"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set orientations R0
  if {[$master getSymmetryX]} {
    lappend orientations MX
  }
  if {[$master getSymmetryY]} {
    lappend orientations MY
  }
  if {[$master getSymmetryX] && [$master getSymmetryY]} {
    lappend orientations R180
  }
  if {[$master getSymmetryR90]} {
    lappend orientations R90 R270 MXR90 MYR90
  }
  puts [format "Block: %s x %s um (%.1f um2, %.3f:1), class %s, orientations %s" [um $width] [um $height] \
    [expr {$width * double($height) / $dbu / $dbu}] [expr {double($width) / $height}] [$master getType] \
    [join $orientations {, }]]

  # Sort the signal pins by interface, edge and layer
  set signal_pins {}
  set supply_shapes {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      foreach box $boxes {
        dict lappend supply_shapes $name $box
      }
      continue
    }
    if {[llength $boxes] != 1} {
      error "signal pin $name has [llength $boxes] shapes"
    }
    lassign [lindex $boxes 0] layer x0 y0 x1 y1
    if {$x0 == 0} {
      set edge west
      set position [expr {($y0 + $y1) / 2}]
    } elseif {$x1 == $width} {
      set edge east
      set position [expr {($y0 + $y1) / 2}]
    } elseif {$y1 == $height} {
      set edge north
      set position [expr {($x0 + $x1) / 2}]
    } elseif {$y0 == 0} {
      set edge south
      set position [expr {($x0 + $x1) / 2}]
    } else {
      error "signal pin $name lies off the outline at [box_um [list $x0 $y0 $x1 $y1]]"
    }
    dict set signal_pins $name [list [interface $name] $edge $layer $position [string tolower [$mterm getIoType]]]
  }
  set groups {}
  dict for {name pin} $signal_pins {
    lassign $pin group edge layer position
    dict lappend groups [list $group $edge $layer] $position
  }
  puts "Signal pins: [dict size $signal_pins]"
  puts [format "  %-20s %-6s %-5s %5s %-24s %s" Interface Edge Layer Pins "Span (um)" "Pitch (um), least and most common"]
  dict for {key positions} $groups {
    lassign $key group edge layer
    set positions [lsort -integer $positions]
    set steps {}
    for {set i 1} {$i < [llength $positions]} {incr i} {
      dict incr steps [expr {[lindex $positions $i] - [lindex $positions [expr {$i - 1}]]}]
    }
    set least [expr {[dict size $steps] ? [tcl::mathfunc::min {*}[dict keys $steps]] : 0}]
    set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0]
    set common [expr {$common eq "" ? 0 : $common}]
    puts [format "  %-20s %-6s %-5s %5d %-24s %s, %s" $group $edge $layer [llength $positions] \
      "[um [lindex $positions 0]] to [um [lindex $positions end]]" [um $least] [um $common]]
  }

  # Place the clock, reset and scan enable pins
  set named {}
  foreach name {clk cfg_clk rst_n cfg_rst_n scan_en} {
    lassign [dict get $signal_pins $name] group edge layer position
    lappend named "$name [um $position]"
  }
  puts "  Pin centers along the north edge (um): [join $named {, }]"

  # Check that the pins of each layer share one track grid
  foreach layer [lsort -unique [lmap {name pin} $signal_pins {lindex $pin 2}]] {
    set pitch [[$tech findLayer $layer] getPitch]
    set offsets [lsort -unique -integer [lmap {name pin} $signal_pins {
      expr {[lindex $pin 2] eq $layer ? [lindex $pin 3] % $pitch : [continue]}
    }]]
    puts "  $layer pin centers: offset [join [lmap offset $offsets {um $offset}] {, }] um on a [um $pitch] um pitch"
  }

  # Check the supply pins
  foreach net {VDD VSS} {
    if {![dict exists $supply_shapes $net]} {
      error "the abstract has no $net pin"
    }
    foreach layer {M8 M9} {
      set shapes [lmap shape [dict get $supply_shapes $net] {expr {[lindex $shape 0] eq $layer ? [lrange $shape 1 4] : [continue]}}]
      if {![llength $shapes]} {
        error "$net has no pin shape on $layer"
      }
      set direction [expr {$layer eq "M8" ? 1 : 0}]
      set widths [lsort -unique -integer [lmap shape $shapes {
        expr {$direction ? [lindex $shape 3] - [lindex $shape 1] : [lindex $shape 2] - [lindex $shape 0]}
      }]]
      set starts [lsort -integer [lmap shape $shapes {lindex $shape $direction}]]
      set pitches [lsort -unique -integer [lmap a [lrange $starts 0 end-1] b [lrange $starts 1 end] {expr {$b - $a}}]]
      set first [lindex $shapes 0]
      puts [format "  %s on %s: %d straps, %s um wide, %s um pitch, first at %s um, each from %s to %s um" \
        $net $layer [llength $shapes] [join [lmap value $widths {um $value}] /] [join [lmap value $pitches {um $value}] /] \
        [um [lindex $starts 0]] [um [lindex $first [expr {$direction ? 0 : 1}]]] [um [lindex $first [expr {$direction ? 2 : 3}]]]]
    }
  }

  # Find the openings in the obstructions of each layer
  # An opening is an uncovered area that does not touch the outline.
  set outline [list 0 0 $width $height]
  set obstructions {}
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set openings {}
  dict for {layer boxes} $obstructions {
    set holes {}
    foreach rect [subtract_boxes $outline $boxes] {
      lassign $rect x0 y0 x1 y1
      if {$x0 > 0 && $y0 > 0 && $x1 < $width && $y1 < $height} {
        lappend holes $rect
      }
    }
    dict set openings $layer $holes
  }

  # Check the keep-out opening on M1 to M4
  set keepout_size [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
  set keepout {}
  foreach layer {M1 M2 M3 M4} {
    if {![dict exists $openings $layer]} {
      error "the abstract has no obstruction on $layer"
    }
    set holes [dict get $openings $layer]
    if {![llength $holes]} {
      error "the abstract leaves no opening on $layer: the keep-out is closed"
    }
    set bounds [list [tcl::mathfunc::min {*}[lmap hole $holes {lindex $hole 0}]] \
      [tcl::mathfunc::min {*}[lmap hole $holes {lindex $hole 1}]] \
      [tcl::mathfunc::max {*}[lmap hole $holes {lindex $hole 2}]] \
      [tcl::mathfunc::max {*}[lmap hole $holes {lindex $hole 3}]]]
    lassign $bounds x0 y0 x1 y1
    if {[area $holes] != [area [list $bounds]] || $x1 - $x0 != $keepout_size || $y1 - $y0 != $keepout_size} {
      error "the opening on $layer is not one $::env(KEEPOUT_SIZE) um square: [join [lmap hole $holes {box_um $hole}] {, }]"
    }
    if {[llength $keepout] && $bounds ne $keepout} {
      error "the opening on $layer, [box_um $bounds], differs from the one on M1, [box_um $keepout]"
    }
    set keepout $bounds
  }
  lassign $keepout x0 y0 x1 y1
  puts [format "Keep-out: open on M1 to M4 from %s, center (%s, %s) um" [box_um $keepout] \
    [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]]
  set implants [lmap {layer holes} $openings {expr {[lsearch -exact $holes $keepout] >= 0 && $layer ni {M1 M2 M3 M4} ? $layer : [continue]}}]
  puts "  also open on [expr {[llength $implants] ? [join $implants {, }] : {no other layer}}]"

  # Check that M5 to M9 are closed except over the supply pins
  foreach layer {M5 M6 M7 M8 M9} {
    set holes [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : {}}]
    if {![dict exists $obstructions $layer]} {
      error "the abstract has no obstruction on $layer"
    }
    set pins {}
    dict for {net shapes} $supply_shapes {
      foreach shape $shapes {
        if {[lindex $shape 0] eq $layer} {
          lappend pins [lrange $shape 1 4]
        }
      }
    }
    foreach hole $holes {
      lassign $hole x0 y0 x1 y1
      set covered 0
      foreach pin $pins {
        lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
        if {$x0 >= $pin_x0 && $y0 >= $pin_y0 && $x1 <= $pin_x1 && $y1 <= $pin_y1} {
          set covered 1
        }
      }
      if {!$covered} {
        error "$layer is open at [box_um $hole], off every supply pin"
      }
    }
    if {[llength $pins]} {
      set state [expr {[area $holes] == [area $pins] ? "open over all [llength $pins] supply pin shapes" : "open over [format %.0f [expr {100.0 * [area $holes] / [area $pins]}]]% of the supply pin area"}]
    } else {
      set state "closed"
    }
    puts "  $layer: $state"
  }

  # Read the timing models with the platform's libraries
  source $::env(PLATFORM_TCL)
  define_corners slow fast
  set model_files {slow mtp_SS.lib fast mtp_FF.lib}
  dict for {corner file} $model_files {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
    read_liberty -corner $corner $view_dir/$file
  }

  # Take the budget references, the clock tree range and the timed pins from each model
  # Tables and checks are read at their first point.
  dict for {corner file} $model_files {
    set text [read_text $view_dir/$file]
    dict set references $corner [model_references $text]
    set starts [regexp -all -indices -inline {\n\s*(?:pg_)?pin\("[^"]+"\)\s*\{} $text]
    lappend starts [list [string length $text] [string length $text]]
    set timed {}
    for {set i 0} {$i < [llength $starts] - 1} {incr i} {
      set block [string range $text [lindex $starts $i 0] [expr {[lindex $starts [expr {$i + 1}] 0] - 1}]]
      regexp {pin\("([^"]+)"\)} $block -> name
      set types [regexp -all -inline {timing_type\s*:\s*(\w+)} $block]
      dict set timed $name [lsort -unique [lmap {match type} $types {set type}]]
      foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
        if {[regexp $pattern $block -> value]} {
          dict set tree $corner $name $kind $value
        }
      }
    }
    dict set timed_pins $corner $timed
    foreach clock {clk cfg_clk} {
      if {![dict exists $tree $corner $clock min] || ![dict exists $tree $corner $clock max]} {
        error "$file gives no clock tree range for $clock"
      }
      puts [format "%s %s: register clock arrival %.1f to %.1f ps after the pin, budgets from %.1f and %.1f ps" $file $clock \
        [dict get $tree $corner $clock min] [dict get $tree $corner $clock max] {*}[dict get $references $corner $clock]]
    }

    # Compare the model's pins with the abstract's
    set model_signals [lmap {name types} $timed {expr {$name in {VDD VSS} ? [continue] : $name}}]
    set missing [lmap name [dict keys $signal_pins] {expr {$name in $model_signals ? [continue] : $name}}]
    set extra [lmap name $model_signals {expr {[dict exists $signal_pins $name] ? [continue] : $name}}]
    if {[llength $missing] || [llength $extra]} {
      error "$file and mtp.lef differ: [llength $missing] pins only in the LEF ([lrange $missing 0 4]), [llength $extra] only in the model ([lrange $extra 0 4])"
    }
    if {![regexp {pg_pin\("VDD"\)} $text] || ![regexp {pg_pin\("VSS"\)} $text]} {
      error "$file has no supply pins VDD and VSS"
    }
    if {[dict get $timed scan_en] ne ""} {
      error "$file times scan_en ([dict get $timed scan_en]), so it was not written with scan_en held low"
    }
    # Allow a pin without arcs only where the netlist leaves its port unconnected
    if {![info exists netlist]} {
      set netlist [read_text $view_dir/mtp.v]
    }
    set untimed [lmap {name types} $timed {expr {$types eq "" && $name ni {scan_en VDD VSS} ? $name : [continue]}}]
    foreach name $untimed {
      if {[string first "($name)" $netlist] >= 0} {
        error "$file has no arc on $name, which mtp.v connects"
      }
    }
    puts "$file: [llength $model_signals] signal pins as in mtp.lef, VDD and VSS as supply pins, no arc on scan_en"
    puts "  and on [llength $untimed] ports that mtp.v leaves unconnected: [join $untimed {, }]"
  }

  puts "Model check: the LEF and both models are complete and agree"
} elseif {$part in {model_slow model_fast}} {
  # Read one model with its corner's libraries, in a top that holds one instance
  set corner [regsub {^model_} $part {}]
  set file [dict get {slow mtp_SS.lib fast mtp_FF.lib} $corner]
  source $::env(PLATFORM_TCL)
  set work_dir $flow_dir/views_check
  file mkdir $work_dir
  load_model_top $corner $view_dir/$file $view_dir/mtp.lef $work_dir/mtp_top.v
  set budgets [read_budgets $view_dir/mtp_func.sdc]
  if {![regexp {create_clock -name clk -period ([0-9.]+)} [read_text $view_dir/mtp_func.sdc] -> period] || $period != 909} {
    error "mtp_func.sdc does not give clk a period of 909 ps"
  }
  constrain_model_top $budgets [model_references [read_text $view_dir/$file]]
  puts "Read [dict size $budgets] port budgets from mtp_func.sdc and the budget references of $file"

  # Read the flat netlist's group slacks from the func check
  set flat {}
  foreach row [read_table $work_dir/flat_groups.tsv 5] {
    lassign $row group flat_corner side slack port
    dict set flat $group $flat_corner $side $slack
  }

  # Report each port group against its budget and against the flat netlist
  # The model's arc is recovered from the slack. A model may be at most 5 ps more optimistic than
  # the flat netlist in any group, because the chip is timed from it twelve times over.
  set label [dict get {slow SS fast FF} $corner]
  puts [format "  %-20s %-7s %-6s %-42s %9s %9s %7s" Group Budget Check "worst port, model arc" Model Flat Excess]
  set misses 0
  set optimistic {}
  dict for {group patterns} $port_groups {
    set ports [get_ports $patterns]
    set first [get_full_name [lindex $ports 0]]
    set direction [get_property [lindex $ports 0] direction]
    if {![dict exists $budgets $first max]} {
      error "mtp_func.sdc gives $first no budget"
    }
    lassign [dict get $budgets $first max] -> budget clock referenced
    set period [dict get $clock_periods $clock]
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      set worst [worst_port_path $ports $direction $side $corner]
      if {![llength $worst] && [string match *reset $group] && $side eq "min"} {
        continue
      }
      if {![llength $worst]} {
        error "no $side path at $corner for the $group ports"
      }
      lassign $worst slack arrival port
      if {$direction eq "output"} {
        set arc "clock to output [format %.1f $arrival]"
      } elseif {[string match *reset $group]} {
        set arc "bound [format %.0f $period]"
      } elseif {$side eq "max"} {
        set arc "setup [format %.1f [expr {$period - 27 - $slack - $arrival}]]"
      } else {
        set arc "hold [format %.1f [expr {$arrival - $slack - 8}]]"
      }
      if {$slack < 0 && $referenced} {
        incr misses
      }
      if {![dict exists $flat $group $corner $side]} {
        error "$flat_file has no $check slack at $corner for the $group ports"
      }
      set flat_slack [dict get $flat $group $corner $side]
      set excess [expr {$slack - $flat_slack}]
      if {$excess > 5.0} {
        lappend optimistic [format "%s %s at %s (%+.1f ps)" $group $check $label $excess]
      }
      puts [format "  %-20s %-7s %-6s %-42s %+9.1f %+9.1f %+7.1f" $group \
        [expr {$referenced ? "[format %.0f $budget] ps" : "none"}] $check "$port, $arc ps" $slack $flat_slack $excess]
    }
  }
  puts "Model check at $label: $misses port groups over budget, [llength $optimistic] more than 5 ps more optimistic than the flat netlist"
  if {[llength $optimistic]} {
    error "mtp_$label.lib is more than 5 ps more optimistic than the flat netlist in [join $optimistic {, }]"
  }
} else {
  # Read the netlist, the parasitics and the mode's constraints
  source [file join [file dirname [info script]] setup.tcl]
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $view_dir/mtp.v
  link_design mtp
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $view_dir/mtp.spef
  }
  read_sdc $view_dir/mtp_$part.sdc

  # Count the endpoints that nothing constrains
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints
  set log [sta::redirect_string_end]
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $log -> count]} {
    set unconstrained $count
  } elseif {[string trim $log] eq ""} {
    set unconstrained 0
  } else {
    error "unparsed check_setup output: $log"
  }

  # Report the worst slack, the failing endpoints and their sum at each corner
  puts [format "  %-6s %-6s %-6s %12s %10s %12s" Mode Check Corner "Worst (ps)" Failing "Total (ps)"]
  foreach {side corner} {max slow min fast max fast min slow} {
    # Take each figure before the next search, which frees the paths of the one before.
    set worst [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
    if {![llength $worst]} {
      error "no $side path at $corner in mode $part"
    }
    set slack [tcl::mathfunc::min {*}[lmap end $worst {get_property $end slack}]]
    set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach end $ends {
      set total [expr {$total + [get_property $end slack]}]
    }
    dict set result $side $corner [list $slack [llength $ends] $total]
    puts [format "  %-6s %-6s %-6s %12.1f %10d %12.1f" $part [expr {$side eq "max" ? "setup" : "hold"}] $corner \
      $slack [llength $ends] $total]
  }
  puts "  $unconstrained unconstrained endpoints in mode $part"

  # Report each port group with the block's own budgets
  # In mode func the figures go to a table, which the model checks compare with.
  if {$part eq "func"} {
    set work_dir $flow_dir/views_check
    file mkdir $work_dir
    set table [open $work_dir/flat_groups.tsv w]
    puts $table "# group, corner, side, worst slack (ps) and port in the flat netlist, mode func, written by views_check.tcl"
  }
  puts [format "  %-20s %9s %-24s %9s %-24s %9s %-24s %9s %-24s" Group "Setup SS" "worst port" "Hold FF" "worst port" \
    "Setup FF" "worst port" "Hold SS" "worst port"]
  dict for {group patterns} $port_groups {
    set ports [get_ports $patterns]
    set direction [get_property [lindex $ports 0] direction]
    set row [list $group]
    foreach {side corner} {max slow min fast max fast min slow} {
      set worst [worst_port_path $ports $direction $side $corner]
      if {[llength $worst]} {
        lappend row [format %+.1f [lindex $worst 0]] [lindex $worst 2]
        if {$part eq "func"} {
          puts $table [join [list $group $corner $side [format %.3f [lindex $worst 0]] [lindex $worst 2]] \t]
        }
      } elseif {[string match *reset $group] && $side eq "min"} {
        lappend row "" "no hold check"
      } else {
        error "no $side path at $corner for the $group ports in mode $part"
      }
    }
    puts [format "  %-20s %9s %-24s %9s %-24s %9s %-24s %9s %-24s" {*}$row]
  }
  if {$part eq "func"} {
    close $table
    puts "Wrote $work_dir/flat_groups.tsv"
  }

  # Compare mode func with the recorded sign-off figures
  if {$part eq "func"} {
    set record [file normalize [file join [file dirname [info script]] .. runs signoff.csv]]
    if {![file readable $record]} {
      error "$record is missing"
    }
    foreach line [split [read_text $record] \n] {
      lassign [split $line ,] design figure value
      dict set recorded $figure $value
    }
    foreach {figure side corner} {setup_slack_ns max slow hold_slack_ns min fast} {
      if {![dict exists $recorded $figure]} {
        error "$record has no $figure"
      }
      puts [format "  %s at %s: %.1f ps from the views, %.1f ps recorded by sign-off" $figure $corner \
        [lindex [dict get $result $side $corner] 0] [expr {1000 * [dict get $recorded $figure]}]]
    }
  }

  # Measure how far scan_en reaches inside
  # scan_en is held constant in both modes, so it is freed here and its arrival taken from the
  # pin to its farthest flip-flop or clock gate.
  if {$part eq "func"} {
    unset_case_analysis [get_ports scan_en]
    foreach corner $::env(CORNERS) {
      set ends [find_timing_paths -from [get_ports scan_en] -path_delay max -scenes $corner -group_path_count 1000000 -endpoint_path_count 1]
      if {![llength $ends]} {
        error "no path from scan_en at $corner"
      }
      set farthest {}
      set longest -1
      foreach end $ends {
        set points [get_property $end points]
        set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        if {$delay > $longest} {
          set longest $delay
          set farthest [get_full_name [get_property [lindex $points end] pin]]
        }
      }
      puts [format "  scan_en reaches its %d endpoints within %.1f ps of the pin at %s (%s)" [llength $ends] $longest $corner $farthest]
    }
  }
  puts "Netlist check, mode $part: done"
}
