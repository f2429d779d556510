# Clock leaf buffers

# The tree builder moves a buffer whose branch point falls on an SRAM to the nearest free row,
# which can be the far side of the SRAM. In back-end run 4, 60 leaf buffers stood 15 to 46 um
# from the middle of their registers, all around u_block_ram0, and in back-end run 3 such a leaf
# wire reached 159 ps of slew at TT. Each leaf buffer farther than limit from the middle of its
# registers is moved there, and the legalizer places it on the nearest free site.
proc move_far_leaves {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set x 0
    set y 0
    set count 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
        incr count
      } else {
        # Dummy loads of the tree builder drive nothing and leave the net a leaf
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            set leaf 0
          }
        }
      }
    }
    if {!$leaf || $count == 0} {
      continue
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
    if {$distance > $limit} {
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      incr moved
      puts [format "Moved %s %.1f um to the middle of its %d registers" [$driver getName] $distance $count]
    }
  }
  puts "Moved $moved clock leaf buffers"
}

# Return 1 when a cell drives register clock pins and nothing else
proc drives_registers_only {inst} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && (![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]])} {
        return 0
      }
    }
  }
  return 1
}

# Swap every leaf buffer of the tree to master
# The tree builder sizes the leaves for the registers, but once the gates are at the leaves a leaf
# buffer drives only one to eight gate copies and ungated-leaf buffers. A BUFx12f there is several
# times larger than that load needs and draws most of the tree's power.
proc shrink_leaf_buffers {master} {
  set block [ord::get_db_block]
  set small [[ord::get_db] findMaster $master]
  set swapped 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]] || [drives_registers_only $driver]} {
      continue
    }
    set leaf 1
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && (![regexp {^(ICG|BUF)} [[$load getMaster] getName]] || ![drives_registers_only $load])} {
        set leaf 0
      }
    }
    if {$leaf} {
      $driver swapMaster $small
      incr swapped
    }
  }
  puts "Swapped $swapped clock leaf buffers to $master"
}
