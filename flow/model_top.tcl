# Timing model top

# Port groups by interface, each with one budget
set port_groups {
  "input stream in"     {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}
  "input stream ready"  {s_axis_tready}
  "output stream out"   {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}
  "output stream ready" {m_axis_tready}
  "register port in"    {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}
  "register port out"   {cfg_ack cfg_rdata[*]}
  "scan in on clk"      {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                         scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}
  "scan out on clk"     {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                         scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}
  "scan in on cfg_clk"  {scan_in[15]}
  "scan out on cfg_clk" {scan_out[15]}
  "core reset"          {rst_n}
  "register reset"      {cfg_rst_n}
}
set clock_periods {clk 909 cfg_clk 4000}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Read the rows of a tab-separated table, skipping comments
proc read_table {path columns} {
  if {![file readable $path]} {
    error "$path is missing"
  }
  set rows {}
  foreach line [split [read_text $path] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != $columns} {
      error "unparsed line in $path: $line"
    }
    lappend rows $fields
  }
  return $rows
}

# Read the budget references from a model's comment, as {clock {early late}} in ps
proc model_references {text} {
  set references {}
  foreach clock {clk cfg_clk} {
    set pattern [string map [list CLOCK $clock] {comment : "[^"]*[ :]CLOCK ([0-9.]+) and ([0-9.]+) ps}]
    if {![regexp $pattern $text -> early late]} {
      error "the model's comment gives no early and late budget reference for $clock"
    }
    dict set references $clock [list $early $late]
  }
  return $references
}

# Read the port budgets from the written func constraints
# The result is {port {side {direction delay clock referenced}}}.
proc read_budgets {sdc} {
  set budgets {}
  foreach line [split [read_text $sdc] \n] {
    if {![regexp {^set_(input|output)_delay } $line]} {
      continue
    }
    if {![regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\w+)\}\](?: -(min|max))? -add_delay( -reference_pin \[get_pins \{[^\}]+\}\])? \[get_ports \{([^\}]+)\}\]$} \
        $line -> direction delay clock side reference port]} {
      error "unparsed line in $sdc: $line"
    }
    foreach side [expr {$side eq "" ? {max min} : $side}] {
      dict set budgets $port $side [list $direction $delay $clock [expr {$reference ne ""}]]
    }
  }
  if {![dict size $budgets]} {
    error "$sdc gives no port budget"
  }
  return $budgets
}

# Load one model with its corner's libraries, in a top that holds one instance
proc load_model_top {corner liberty lef top} {
  define_corners $corner
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
  read_liberty -corner $corner $liberty
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach additional $::env(ADDITIONAL_LEFS) {
    read_lef $additional
  }
  read_lef $lef
  write_model_top [[ord::get_db] findMaster mtp] $top
  read_verilog $top
  link_design mtp_top
}

# Write a top that holds one instance, as the chip's netlist will
proc write_model_top {master path} {
  set buses {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
      dict set directions $base $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set text "module mtp_top ([join [dict keys $buses] {, }]);\n"
  dict for {base indices} $buses {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    append text "  [dict get $directions $base] $range$base;\n"
  }
  append text "  mtp u_mtp ([join [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}] {, }]);\n"
  append text "endmodule\n"
  write_text $path $text
}

# Constrain the top for one corner, as the chip will
# The clocks are propagated, so the edge reaches the block's pins at 0 and the model's arcs count
# from there. The chip's own derate goes on the model's delay arcs. Each budget moves to the pin by
# the arrival at the block's reference register that sign-off counts it from: the late arrival
# launches inputs and the early one captures outputs in setup, and the other way round in hold.
proc constrain_model_top {budgets references} {
  foreach {clock period} $::clock_periods {
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup 27 [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
  }
  set_propagated_clock [all_clocks]
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
  set_load 5 [all_outputs]
  dict for {port sides} $budgets {
    dict for {side budget} $sides {
      lassign $budget direction delay clock referenced
      lassign [dict get $references $clock] early late
      if {!$referenced} {
        set value $delay
      } elseif {$direction eq "input"} {
        set value [expr {$delay + ($side eq "max" ? $late : $early)}]
      } else {
        set value [expr {$delay - ($side eq "max" ? $early : $late)}]
      }
      set_${direction}_delay -$side $value -clock $clock -add_delay [get_ports $port]
    }
  }

  # Bound the resets as the block's constraints do
  # Both are asynchronous, so each gets one period of its clock from the pin and no hold check.
  set_max_delay -ignore_clock_latency -from [get_ports rst_n] [dict get $::clock_periods clk]
  set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] [dict get $::clock_periods cfg_clk]
  set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
}

# Take the worst setup and hold slack of every signal port, as {port {max min}} in ps
# A side without a path gets an empty figure.
proc port_slacks {} {
  set slacks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ni {input output}} {
      continue
    }
    set row {}
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      lappend row [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? $slack : ""}]
    }
    dict set slacks $name $row
  }
  return $slacks
}
