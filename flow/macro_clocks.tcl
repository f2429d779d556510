# SRAM clock pins

# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers. Their clock pins are therefore taken off the clock net before the tree is built and
# hung on the nearest ungated leaf of the register tree afterwards.

proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Detach each SRAM clock pin and note its net on the instance
proc disconnect_sram_clocks {} {
  foreach inst [sram_instances] {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      error "[$inst getName] has no clock net to take off"
    }
    odb::dbStringProperty_create $inst clock_net [$net getName]
    $pin disconnect
    puts "Took [$inst getName]/clk off [$net getName]"
  }
}

# Collect the nets below a clock net that drive register clock pins, through buffers and
# inverters only, so that no gated branch is chosen. Nets that drive only clock gates or SRAMs
# are not register leaves, because the gates sit well ahead of the registers in the tree.
proc register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        dict set leaves [$net getName] $net
      } elseif {[regexp {^(BUF|INV|CKINV|CKBUF)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [dict values $leaves]
}

# Hang each SRAM clock pin on a copy of a buffer above the nearest register leaf
# The copy takes the same input as the buffer it copies and stands beside it, so the wire to the
# SRAM loads the copy alone. The fakeram models hold their inputs 50 ps after the clock at every
# corner, which 1,028 write-data pins missed by 42 ps on average at FF with the SRAMs clocked like
# the registers. Three stages up they miss by 28 ps; five stages up, the copy's wire from the
# middle of the block made them later than the registers.
proc reconnect_sram_clocks {levels} {
  set block [ord::get_db_block]
  foreach inst [sram_instances] {
    set property [odb::dbStringProperty_find $inst clock_net]
    if {$property eq "NULL"} {
      error "[$inst getName] has no clock net noted"
    }
    set root [$block findNet [$property getValue]]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance ""
    foreach leaf [register_leaves $root] {
      set driver [$leaf getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no register leaf found below [$root getName] for [$inst getName]"
    }

    # Climb from the leaf buffer to the buffer to copy
    set source $best
    for {set level 0} {$level < $levels} {incr level} {
      set input [buffer_input [$source getInst]]
      set source [[$input getNet] getFirstOutput]
      if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
        error "no buffer stands $levels levels above [[$best getInst] getName]"
      }
    }

    # Copy the buffer next to itself and hang the clock pin on the copy
    set original [$source getInst]
    set name [string map {/ _} [$inst getName]]
    set buffer [odb::dbInst_create $block [$original getMaster] ${name}_clock_buffer]
    $buffer setLocation {*}[$original getLocation]
    $buffer setOrient [$original getOrient]
    $buffer setPlacementStatus PLACED
    set input [buffer_input $original]
    [$buffer findITerm [[$input getMTerm] getName]] connect [$input getNet]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm [[$source getMTerm] getName]] connect $net
    $pin connect $net
    odb::dbProperty_destroy $property
    puts [format "Hung %s/clk on a copy of %s, %d levels above the leaf buffer %.1f um away" \
      [$inst getName] [$original getName] $levels [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}

# Return the input pin of a buffer
proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

# Move the SRAM clock copies onto a branch of their own
# Each copy adds a BUFx12f input to a trunk net that the tree builder balanced without it. In
# release 1.1, four copies doubled the loads of clknet_3_2_0_clk_regs, whose far end leads to the
# input stream's registers, and after routing that stage took 90.7 ps at SS against about 25 ps for
# the others. The copies that share an input net now hang on a copy of that net's driver, which
# stands beside it, so the trunk net keeps the loads that the tree builder planned.
proc separate_sram_branches {} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [sram_instances] {
    set net [[$inst findITerm clk] getNet]
    set copy [[$net getFirstOutput] getInst]
    set trunk [[buffer_input $copy] getNet]
    dict lappend groups [$trunk getName] $copy
  }
  dict for {trunk_name copies} $groups {
    set trunk [$block findNet $trunk_name]
    set driver [[$trunk getFirstOutput] getInst]
    set branch [odb::dbInst_create $block [$driver getMaster] [$driver getName]_sram]
    $branch setLocation {*}[$driver getLocation]
    $branch setOrient [$driver getOrient]
    $branch setPlacementStatus PLACED
    set input [buffer_input $driver]
    [$branch findITerm [[$input getMTerm] getName]] connect [$input getNet]
    set net [odb::dbNet_create $block ${trunk_name}_sram]
    $net setSigType CLOCK
    foreach output [$branch getITerms] {
      if {[$output isOutputSignal]} {
        $output connect $net
      }
    }
    foreach copy $copies {
      [buffer_input $copy] disconnect
      [buffer_input $copy] connect $net
    }
    puts "Moved [llength $copies] SRAM clock copies from $trunk_name to a copy of [$driver getName]"
  }
}
