# Clock gates at the leaves

# Built around the RTL's 34 gates, the tree clocked each gate 90 to 196 ps ahead of its registers
# and left the registers 89 ps apart at SS, because the builder balances the subtrees below the
# gates only by their means. The gates are therefore taken out before the tree is built, so that
# one tree reaches every register, and put back afterwards as one copy for each gate at each leaf,
# beside the registers that the copy clocks. Ungated registers get a buffer of about a gate's delay
# in the same place. Gates whose enables are seldom high are kept in front of their own subtrees
# instead, which saves the switching of those subtrees at the cost of more hold buffers.

# Take every gate but the kept ones out and hang its registers on the gate's own clock net
# Returns, for each register behind a gate, the gate's enable, test enable and name.
proc take_out_gates {kept} {
  set block [ord::get_db_block]
  set gating {}
  set gates {}
  set kept_count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set keep 0
    foreach pattern $kept {
      if {[string match $pattern [$inst getName]]} {
        set keep 1
      }
    }
    if {$keep} {
      incr kept_count
    } else {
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
  puts "Took [llength $gates] clock gates out, with [dict size $gating] registers behind them, and kept $kept_count"
  return $gating
}

# Return a group's half-perimeter in um
proc sink_span {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list [expr {double($width + $height) / [[ord::get_db_block] getDbUnitsPerMicron]}] \
    [expr {$width >= $height ? 0 : 1}]]
}

# Split a group of sinks in halves across its longer side until each is at most span_limit um wide
# or holds one sink
proc split_sinks {sinks span_limit} {
  lassign [sink_span $sinks] span axis
  if {$span <= $span_limit || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index 0 [lmap iterm $sinks {
    list [lindex [[$iterm getInst] getLocation] $axis] $iterm
  }]]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {lindex $pair 1}]
  set second [lmap pair [lrange $sorted $half end] {lindex $pair 1}]
  return [concat [split_sinks $first $span_limit] [split_sinks $second $span_limit]]
}

# Put a gate copy in front of each leaf's registers of each gate, and buffers in front of its ungated ones
# The tree builder's leaves below a kept gate can spread over 100 um, where one buffer left 53 to
# 67 ps of clock-pin slew at TT on placement wires, so the ungated registers of a leaf are split
# into groups at most span_limit um wide (half perimeter). Each group's buffer is the first of
# buffer_masters, a list of sink counts and masters, whose count covers the group.
proc put_gates_at_leaves {gating gate_master buffer_masters span_limit} {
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

    # Split the ungated registers by place
    if {[dict exists $groups none]} {
      set parts [split_sinks [dict get $groups none] $span_limit]
      dict unset groups none
      set part 0
      foreach sinks $parts {
        dict set groups [list none [incr part]] $sinks
      }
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
      if {[lindex $enables 0] eq "none"} {
        foreach {count buffer_master} $buffer_masters {
          if {[llength $sinks] <= $count} {
            break
          }
        }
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
