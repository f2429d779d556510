# Clock structure report

source [file join [file dirname [info script]] setup.tcl]

# Read the database with propagated clocks
if {![info exists ::env(CHECK_DB)]} {
  error "CHECK_DB names no database"
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5

# Estimate the wires, or read them extracted
if {[info exists ::env(CHECK_SPEF)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
  set wires "wires from $::env(CHECK_SPEF)"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set wires "wires estimated from the global routes"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from the placement"
}
puts "Clock report of $::env(CHECK_DB), $wires"

# Return the late clock arrival at a pin in ps, per corner
# The timer names the corner and clock of a path only in its tag, so both are read from there.
# Only a rising clock edge arriving as a rise counts, so a sink behind an odd number of inverters
# has no arrival.
proc arrival {pin clock} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name] && $name eq $clock} {
      set time [expr {[$path arrival] * 1e12}]
      if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
        dict set found $corner $time
      }
    }
  }
  $paths finish
  foreach corner $::env(CORNERS) {
    if {![dict exists $found $corner]} {
      error "[get_full_name $pin] has no $clock arrival at the $corner corner"
    }
  }
  return $found
}

# Return the least, mean and most of a list
proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Return the clock pins below a clock gate, through buffers and inverters
proc gate_sinks {gate} {
  set sinks {}
  set pending [list [[sta::sta_to_db_inst $gate] findITerm GCLK]]
  while {[llength $pending]} {
    set net [[lindex $pending 0] getNet]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend pending {*}[lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner_names {slow SS fast FF}
set summary {}
set srams_found 0
set gates_found 0
set gates [get_cells -hierarchical * -filter "ref_name=~ICG*"]
set sram_count [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]

foreach clock {clk cfg_clk} {
  if {[get_clocks -quiet $clock] eq ""} {
    error "the constraints define no clock $clock"
  }

  # Stop unless the port drives a tree
  set port [get_property [get_clocks $clock] sources]
  set port_net [[$block findBTerm [get_full_name $port]] getNet]
  foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      error "clock $clock has no tree: its port drives [[$iterm getInst] getName] ([$master getName]) directly"
    }
  }

  # Sort the sinks into registers, SRAMs and clock gates
  set sinks {registers {} SRAMs {} gates {}}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    dict lappend sinks [expr {[$master isBlock] ? "SRAMs" : "registers"}] $pin
  }
  foreach gate $gates {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name==CLK"]
    if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
      dict lappend sinks gates $pin
    }
  }
  if {[llength [dict get $sinks registers]] == 0} {
    error "clock $clock reaches no register"
  }
  incr srams_found [llength [dict get $sinks SRAMs]]
  incr gates_found [llength [dict get $sinks gates]]

  # Measure every sink at both corners
  puts "Measuring [llength [concat {*}[dict values $sinks]]] sinks of $clock"
  set arrivals {}
  set kinds {}
  dict for {kind pins} $sinks {
    foreach pin $pins {
      dict set arrivals [sta::sta_to_db_pin $pin] [arrival $pin $clock]
      dict set kinds [sta::sta_to_db_pin $pin] $kind
    }
  }

  # Report the insertion delay by kind of sink, and the skew
  puts "\nClock $clock insertion delay (ps)"
  puts [format "%-6s %-10s %6s %8s %8s %8s" corner sinks count least mean most]
  set line "clock $clock"
  foreach corner $::env(CORNERS) {
    set tree {}
    dict for {kind pins} $sinks {
      set values [lmap pin $pins {dict get $arrivals [sta::sta_to_db_pin $pin] $corner}]
      if {$kind ne "gates"} {
        lappend tree {*}$values
      }
      if {[llength $values] == 0} {
        puts [format "%-6s %-10s %6d" $corner $kind 0]
        continue
      }
      puts [format "%-6s %-10s %6d %8.1f %8.1f %8.1f" $corner $kind [llength $values] {*}[statistics $values]]
    }
    lassign [statistics $tree] least mean most
    puts [format "%-6s skew over registers and SRAMs %.1f ps" $corner [expr {$most - $least}]]
    append line [format " %s insertion %.1f..%.1f ps skew %.1f ps," [dict get $corner_names $corner] \
      $least $most [expr {$most - $least}]]
  }
  lappend summary [string trimright $line ,]

  # Report the clock gates with more than 32 sinks
  set rows {}
  foreach gate_pin [dict get $sinks gates] {
    set gate [get_cells -of_objects $gate_pin]
    set below [gate_sinks $gate]
    if {[llength $below] <= 32} {
      continue
    }
    set xs {}
    set ys {}
    set registers {}
    foreach pin $below {
      lassign [$pin getAvgXY] found x y
      lappend xs [expr {$x / double($dbu)}]
      lappend ys [expr {$y / double($dbu)}]
      if {[dict exists $kinds $pin] && [dict get $kinds $pin] eq "registers"} {
        lappend registers [dict get $arrivals $pin]
      }
    }
    if {[llength $registers] == 0} {
      error "clock gate [get_full_name $gate] clocks no register of $clock"
    }
    set row ""
    foreach corner $::env(CORNERS) {
      set own [dict get $arrivals [sta::sta_to_db_pin $gate_pin] $corner]
      set mean [lindex [statistics [lmap times $registers {dict get $times $corner}]] 1]
      append row [format "%7.1f %9.1f %7.1f  " $own $mean [expr {$mean - $own}]]
    }
    append row [format "%5d %6.1f x %-6.1f %s" [llength $below] \
      [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
      [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] [get_full_name $gate]]
    lappend rows $row
  }
  if {[llength $rows] == 0} {
    puts "\nNo clock gate of $clock drives more than 32 sinks"
    continue
  }
  puts "\nClock gates of $clock with more than 32 sinks (ps, um)"
  set header ""
  foreach corner $::env(CORNERS) {
    append header [format "%7s %9s %7s  " "[dict get $corner_names $corner] gate" registers offset]
  }
  puts [format "%s%5s %15s  %s" $header sinks spread gate]
  foreach row $rows {
    puts $row
  }
}

# Stop on any SRAM or clock gate that no clock reaches
if {$srams_found != $sram_count} {
  error "$srams_found SRAM clock pins lie on a clock, but the design has $sram_count SRAMs"
}
if {$gates_found != [llength $gates]} {
  error "$gates_found clock gates lie on a clock, but the design has [llength $gates]"
}

# Count the hold buffers, and the other buffers and inverters off the clock nets
# repair_timing names its hold buffers holdN inside the module of the pin they serve. Registers of
# the block gather also carry hold in their names, so only a whole last name counts.
set hold 0
set data 0
foreach cell [get_cells -hierarchical * -filter "is_buffer==1||is_inverter==1"] {
  set input [get_pins -of_objects $cell -filter "direction==input"]
  if {[sta::is_clock $input]} {
    continue
  }
  incr data
  if {[regexp {(^|/)hold[0-9]+$} [get_full_name $cell]]} {
    incr hold
  }
}
puts "\n$hold hold buffers among $data buffers and inverters off the clock nets"

# Summarize each clock
puts ""
foreach line $summary {
  puts $line
}
