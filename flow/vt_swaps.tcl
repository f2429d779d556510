# Threshold-voltage swaps

# The flavors of a cell share one layout apart from the implant layers, so a swap leaves every
# wire in place and needs no new route.
proc vt_twin {master step} {
  set order {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> base flavor]} {
    return NULL
  }
  set index [expr {[lsearch $order $flavor] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return NULL
  }
  return [[ord::get_db] findMaster $base[lindex $order $index]]
}

# Note every cell's layout, place and nets
proc layout_signature {} {
  set signature {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    set layout [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
    dict set signature [$inst getName] [list $layout {*}[$inst getLocation] [$inst getOrient] $nets]
  }
  return $signature
}

# Slow down the logic of hold paths where setup has slack to spare
# The pins are collected before any slack is asked for, because that updates the timing and
# frees the paths found before it.
proc slow_hold_paths {corner margin reserve} {
  report_worst_slack -min -digits 1
  set paths [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
    -group_path_count 5000 -endpoint_path_count 1]
  set pins {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        lappend pins $pin
      }
    }
  }
  set count [llength $paths]
  set insts {}
  foreach pin $pins {
    if {[get_property $pin slack_max] >= $reserve} {
      dict set insts [sta::sta_to_db_inst [$pin instance]] 1
    }
  }
  set swapped 0
  foreach inst [dict keys $insts] {
    set master [$inst getMaster]
    set slower [vt_twin $master -1]
    if {$slower ne "NULL" && ![$master isSequential] && ![string match ICG* [$master getName]]} {
      $inst swapMaster $slower
      incr swapped
    }
  }
  puts "Swapped $swapped cells on $count hold paths to a slower flavor"
}

# Speed up the drivers of pins over their slew limit
# Tie cells are left alone: their nets are too long rather than too weakly driven, and the ECO
# splits them (repair_and_reroute). On run 9's routed database the two ties over the limit were
# swapped here, and the session crashed (signal 11) two steps later.
proc speed_slow_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set insts {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"] {
        set inst [sta::sta_to_db_inst [$driver instance]]
        if {![string match TIE* [[$inst getMaster] getName]]} {
          dict set insts $inst 1
        }
      }
    }
  }
  set swapped 0
  foreach inst [dict keys $insts] {
    set faster [vt_twin [$inst getMaster] 2]
    if {$faster eq "NULL"} {
      set faster [vt_twin [$inst getMaster] 1]
    }
    if {$faster ne "NULL"} {
      $inst swapMaster $faster
      incr swapped
    }
  }
  puts "Swapped $swapped drivers of slow pins to a faster flavor"
}
