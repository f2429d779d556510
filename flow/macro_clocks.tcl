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

# Hang each SRAM clock pin on a copy of the nearest register leaf buffer
# The copy takes the same input as the leaf buffer and stands beside it, so the SRAM is clocked
# at the level of the leaf registers and the wire to the SRAM loads the copy alone. Hung on the
# leaf net itself, a far SRAM added its wire to every register of the leaf and was clocked up to
# 90 ps after them, and a copy placed at the SRAM pin added the same wire to the leaf's parent.
proc reconnect_sram_clocks {} {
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

    # Copy the leaf buffer next to the clock pin
    set leaf_buffer [$best getInst]
    set name [string map {/ _} [$inst getName]]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${name}_clock_buffer]
    $buffer setLocation {*}[$leaf_buffer getLocation]
    $buffer setOrient [$leaf_buffer getOrient]
    $buffer setPlacementStatus PLACED
    set input [lindex [lmap iterm [$leaf_buffer getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0]
    [$buffer findITerm [[$input getMTerm] getName]] connect [$input getNet]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm [[$best getMTerm] getName]] connect $net
    $pin connect $net
    odb::dbProperty_destroy $property
    puts [format "Hung %s/clk on a copy of %s, whose leaf buffer is %.1f um away" [$inst getName] \
      [$leaf_buffer getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}
