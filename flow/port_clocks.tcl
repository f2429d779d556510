# Clock arrival at the registers on port paths
#
# Sign-off holds every register on a port path within 5% of the period (45.45 ps) of the mean
# clock arrival at the registers, at every corner. Run 9's tree put the input stream's registers on
# the west edge 57.6 ps after the mean at SS and 56.5 ps at FF, because they hang on ungated leaves
# at the far end of the register tree. The steps below pull such registers earlier by moving the
# buffers of their clock paths to a faster flavor, which keeps every cell's layout and wire.
# Latencies are those of the constraints' own helper (midway between early and late, macros left
# out), at each corner that the session has loaded.

# Return 1 for a register: a sequential cell that is neither a macro nor a clock gate
proc is_register {master} {
  expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

# Return the clock pins of the registers that the given ports reach, or are reached from, through
# logic alone, as STA pins
proc port_register_pins {port_patterns} {
  set block [ord::get_db_block]
  set registers {}
  set seen {}
  set queue {}
  foreach bterm [$block getBTerms] {
    foreach pattern $port_patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend queue [list [$bterm getNet] [$bterm getIoType]]
        break
      }
    }
  }
  # Walk forward from the inputs and backward from the outputs, stopping at sequential cells
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net direction
    if {[dict exists $seen [$net getName] $direction]} {
      continue
    }
    dict set seen [$net getName] $direction 1
    foreach iterm [$net getITerms] {
      if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_register $master]} {
        dict set registers [$inst getName] 1
        continue
      }
      if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      foreach next [$inst getITerms] {
        set next_net [$next getNet]
        if {$next_net eq "NULL" || [$next_net getSigType] in {POWER GROUND}} {
          continue
        }
        if {$direction eq "INPUT" ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend queue [list $next_net $direction]
        }
      }
    }
  }
  set pins {}
  foreach name [dict keys $registers] {
    lappend pins {*}[get_pins -of_objects [get_cells $name] -filter "is_clock==1"]
  }
  return $pins
}

# Return the cells that drive the clock to a pin, nearest first, up to the clock port
proc clock_path_cells {pin} {
  set cells {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set net [$input getNet]
      }
    }
  }
  return $cells
}

# Return, for each corner, the mean latency of the clock's registers and the worst offset, in ps,
# and the names of the given registers more than target ps after the mean at any corner
proc port_register_offsets {clock port_pins target} {
  lassign [::clock_arrival::measure $clock] name latencies means
  set names {}
  foreach pin $port_pins {
    dict set names [get_full_name $pin] 1
  }
  set late {}
  set figures {}
  dict for {corner mean} $means {
    set worst -1e9
    set over 0
    dict for {pin corners} $latencies {
      set pin_name [get_full_name $pin]
      if {![dict exists $names $pin_name] || ![dict exists $corners $corner]} {
        continue
      }
      set offset [expr {([dict get $corners $corner] - $mean) * 1e12}]
      set worst [expr {max($worst, abs($offset))}]
      if {$offset > $target} {
        dict set late $pin_name 1
        incr over
      }
    }
    lappend figures $corner [expr {$mean * 1e12}] $worst $over
  }
  return [list $figures [dict keys $late]]
}

# Print the port registers' offsets at each corner, and return how many are over target ps late
proc report_port_registers {clock port_patterns target} {
  set pins [port_register_pins $port_patterns]
  lassign [port_register_offsets $clock $pins $target] figures late
  foreach {corner mean worst over} $figures {
    puts [format "Port registers of %s at %s: %d, mean latency %.1f ps, worst offset %.1f ps, %d over %.1f ps" \
      $clock $corner [llength $pins] $mean $worst $over $target]
  }
  return [llength $late]
}

# Move clock buffers to a faster flavor until every port register of the clock comes within
# target ps after the mean latency at each corner, or the rounds run out. Each round takes, for
# each register still late, the buffer nearest to it on its clock path that is not yet of the
# fastest flavor, among buffers with at most max_sinks registers below them. Returns the number of
# port registers still late.
proc balance_port_registers {clock port_patterns target max_sinks rounds} {
  set ports [port_register_pins $port_patterns]
  puts "[llength $ports] registers on paths of the ports $port_patterns"

  # Count the registers below each cell of the tree
  set below {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_clock==1"] {
    if {[is_register [[sta::sta_to_db_inst [$pin instance]] getMaster]]} {
      foreach inst [clock_path_cells $pin] {
        dict incr below [$inst getName]
      }
    }
  }

  set swapped 0
  for {set round 1} {1} {incr round} {
    lassign [port_register_offsets $clock $ports $target] figures late
    foreach {corner mean worst over} $figures {
      puts [format "Port registers of %s, round %d, %s: mean latency %.1f ps, worst offset %.1f ps, %d over %.1f ps" \
        $clock $round $corner $mean $worst $over $target]
    }
    if {[llength $late] == 0 || $round > $rounds} {
      break
    }
    set insts {}
    foreach name $late {
      foreach inst [clock_path_cells [get_pins $name]] {
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]] && [dict get $below [$inst getName]] <= $max_sinks
            && [vt_twin $master 1] ne "NULL"} {
          dict set insts $inst 1
          break
        }
      }
    }
    if {[dict size $insts] == 0} {
      puts "No buffer left to speed up for [llength $late] port registers"
      break
    }
    foreach inst [dict keys $insts] {
      set faster [vt_twin [$inst getMaster] 2]
      if {$faster eq "NULL"} {
        set faster [vt_twin [$inst getMaster] 1]
      }
      $inst swapMaster $faster
      incr swapped
    }
    puts "Swapped [dict size $insts] clock buffers to a faster flavor"
  }
  puts "Swapped $swapped clock buffers on the port registers' clock paths"
  return [llength $late]
}
