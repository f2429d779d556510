# Useful skew for registers that capture a critical setup path
#
# The clock gates that stay above their own subtrees give those subtrees their own spread, and the
# registers at its early end capture paths that the repair cannot shorten further. In release 1.1's
# first run through the tree, triangle setup's edge_j[64] was clocked 54 ps before the register that
# launched its path, and the repair left -11.3 ps there with every cell of the path already SLVT.

# Return the worst setup slack of the paths that a register launches, in ps
proc launch_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Put a buffer of the given master in front of the clock pin of each register that captures a path
# with less than the given setup slack, where the paths that the register launches keep more than
# the buffer's delay and a margin. Registers named in keep are left alone. Repeat until no clock pin
# is delayed or the rounds run out, and return the number of buffers put in. The caller legalizes
# them.
proc delay_early_captures {buffer_master delay margin slack_limit rounds {keep {}}} {
  set kept {}
  foreach name $keep {
    dict set kept $name 1
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set ends {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $slack_limit] {
      set inst [get_cells -of_objects [get_property $path endpoint]]
      if {[regexp {^(SDFH|DFF)} [get_property $inst ref_name]]} {
        lappend ends [list [get_full_name $inst] [get_property $path slack]]
      }
    }
    set done 0
    foreach end $ends {
      lassign $end name slack
      if {[dict exists $kept $name]} {
        puts [format "Capture %s: setup %.1f ps, on a port path, not delayed" $name $slack]
        continue
      }
      set inst [get_cells $name]
      set room [launch_slack $inst]
      if {$room < $delay + $margin} {
        puts [format "Capture %s: setup %.1f ps, its launched paths %.1f ps, not delayed" $name $slack $room]
        continue
      }
      set clock_pin [get_pins -of_objects $inst -filter "is_clock==1"]
      set db_pin [sta::sta_to_db_pin $clock_pin]
      lassign [$db_pin getAvgXY] found x y
      insert_buffer -buffer_cell $buffer_master -net [get_nets [[$db_pin getNet] getName]] \
        -load_pins [list $clock_pin] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name skew_[incr ::skew_buffer_count]
      puts [format "Capture %s: setup %.1f ps, its launched paths %.1f ps, clock delayed" $name $slack $room]
      incr done
    }
    puts "Useful skew round $round: [llength $ends] captures under $slack_limit ps, $done clock pins delayed"
    incr inserted $done
    if {$done == 0} {
      break
    }
  }
  return $inserted
}
set ::skew_buffer_count 0
