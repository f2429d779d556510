# Clock arrival at the registers on port paths
#
# Sign-off holds every register on a port path within 5% of the period (45.45 ps) of the mean
# clock arrival at the registers, at every corner. Run 9's tree met it everywhere but on the west
# edge: the input stream's registers hang on ungated leaves at the far end of the register tree,
# and 191 of the 822 port registers of clk came 45.5 to 57.6 ps after the mean at SS. The steps
# below pull such registers earlier by moving the buffers of their clock paths to a faster flavor,
# which keeps every cell's layout and wire.

# Return the late rising clock arrival at a pin at the given corner, in ps, or "" if it has none
proc clock_arrival {pin clock corner} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner name]
        && $name eq $clock && $path_corner eq $corner} {
      set time [expr {[$path arrival] * 1e12}]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

# Return 1 for a register: a sequential cell that is neither a macro nor a clock gate
proc is_register {master} {
  expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

# Return the clock pins of every register whose clock net is of the given clock, as STA pins
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_clock==1"] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[is_register [$inst getMaster]] && [clock_arrival $pin $clock slow] ne ""} {
      lappend pins $pin
    }
  }
  return $pins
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

# Return the mean clock arrival at the given pins, in ps
proc mean_arrival {pins clock} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $clock slow]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Move clock buffers to a faster flavor until every port register of the clock comes within
# target ps of the mean arrival at the slow corner, or the rounds run out. Each round takes, for
# each register still late, the buffer nearest to it on its clock path that is not yet of the
# fastest flavor, among buffers with at most max_sinks registers below them. Returns the number of
# port registers still late.
proc balance_port_registers {clock port_patterns target max_sinks rounds} {
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end
  set registers [register_clock_pins $clock]
  set ports {}
  foreach pin [port_register_pins $port_patterns] {
    if {[clock_arrival $pin $clock slow] ne ""} {
      lappend ports $pin
    }
  }
  puts "[llength $ports] registers of $clock on paths of the ports $port_patterns, [llength $registers] registers"

  # Count the registers below each cell of the tree
  set below {}
  foreach pin $registers {
    foreach inst [clock_path_cells $pin] {
      dict incr below [$inst getName]
    }
  }

  set swapped 0
  for {set round 1} {1} {incr round} {
    # The path iterator reads the arrivals as they stand, so bring the timing up to date first
    sta::redirect_string_begin
    report_worst_slack -max
    sta::redirect_string_end
    set mean [mean_arrival $registers $clock]
    set late {}
    set worst -1e9
    foreach pin $ports {
      set offset [expr {[clock_arrival $pin $clock slow] - $mean}]
      set worst [expr {max($worst, abs($offset))}]
      if {$offset > $target} {
        lappend late $pin
      }
    }
    puts [format "Port registers of %s, round %d: mean arrival %.1f ps, worst offset %.1f ps, %d over %.1f ps" \
      $clock $round $mean $worst [llength $late] $target]
    if {[llength $late] == 0 || $round > $rounds} {
      break
    }
    set insts {}
    foreach pin $late {
      foreach inst [clock_path_cells $pin] {
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]] && [dict get $below [$inst getName]] <= $max_sinks
            && [vt_twin $master 1] ne "NULL"} {
          dict set insts $inst 1
          break
        }
      }
    }
    if {[dict size $insts] == 0} {
      puts "No buffer left to speed up"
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
