# Clock gates at the leaves

# Built around the RTL's 34 gates, the tree clocked each gate 90 to 196 ps ahead of its registers
# and left the registers 89 ps apart at SS, because the builder balances the subtrees below the
# gates only by their means. The gates are therefore taken out before the tree is built, so that
# one tree reaches every register, and put back afterwards as one copy for each gate at each leaf,
# beside the registers that the copy clocks. Ungated registers get a buffer of about a gate's delay
# in the same place.

# Take every gate out and hang its registers on the gate's own clock net
# Returns, for each register behind a gate, the gate's enable, test enable and name.
proc take_out_gates {} {
  set block [ord::get_db_block]
  set gating {}
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  foreach gate $gates {
    set clock [[$gate findITerm CLK] getNet]
    set output [[$gate findITerm GCLK] getNet]
    set enables [list [[$gate findITerm ENA] getNet] [[$gate findITerm SE] getNet] [$gate getName]]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        if {![[[$iterm getInst] getMaster] isSequential]} {
          error "[$gate getName] drives [[$iterm getInst] getName], which is not a register"
        }
        dict set gating [[$iterm getInst] getName] $enables
        $iterm disconnect
        $iterm connect $clock
      }
    }
    foreach iterm [$gate getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $output
  }
  puts "Took [llength $gates] clock gates out, with [dict size $gating] registers behind them"
  return $gating
}

# Put a gate copy in front of each leaf's registers of each gate, and a buffer in front of its ungated ones
proc put_gates_at_leaves {gating gate_master buffer_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set copies 0
  set buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }

    # Group the net's registers by the gate behind which they stood
    set groups {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock]
          || [string match ICG* [$master getName]]} {
        continue
      }
      set name [[$iterm getInst] getName]
      dict lappend groups [expr {[dict exists $gating $name] ? [dict get $gating $name] : "none"}] $iterm
    }

    # Drive each group from a cell placed in its middle
    dict for {enables sinks} $groups {
      set x 0
      set y 0
      foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
      }
      if {$enables eq "none"} {
        set cell [odb::dbInst_create $block [$db findMaster $buffer_master] "clkbuf_gate_[incr buffers]"]
        [$cell findITerm A] connect $net
        set output [$cell findITerm Y]
      } else {
        lassign $enables enable test_enable name
        set cell [odb::dbInst_create $block [$db findMaster $gate_master] "${name}_leaf[incr copies]"]
        [$cell findITerm CLK] connect $net
        [$cell findITerm ENA] connect $enable
        [$cell findITerm SE] connect $test_enable
        set output [$cell findITerm GCLK]
      }
      set gated [odb::dbNet_create $block "[$cell getName]_clk"]
      $gated setSigType CLOCK
      $output connect $gated
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $gated
      }
      $cell setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
      $cell setPlacementStatus PLACED
    }
  }
  puts "Put $copies gate copies and $buffers buffers at the leaves"
}
