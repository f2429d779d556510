# Scan chain procedures

# Find the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  global clock_ports
  set name [$net getName]
  if {[info exists clock_ports($name)]} {
    return $clock_ports($name)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  set driver [$net getFirstOutput]
  if {$port eq "" && $driver ne "NULL"} {
    set master [[$driver getInst] getMaster]
    set input [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]
    set upstream [[$driver getInst] findITerm $input]
    if {$upstream ne "NULL" && [$upstream getNet] ne "NULL"} {
      set port [clock_port [$upstream getNet]]
    }
  }
  set clock_ports($name) $port
  return $port
}

# Order flops into chains of one column each
# The flops are cut into columns of equal count from west to east. Each chain runs south through
# the west half of its column and back north through the east half, in bands that alternate
# direction, so that both of its ends lie near the scan pins on the north edge.
proc column_chains {flops count band} {
  set sorted [lsort -real -index 1 $flops]
  set total [llength $sorted]
  set chains {}
  for {set column 0} {$column < $count} {incr column} {
    set first [expr {$column * $total / $count}]
    set last [expr {($column + 1) * $total / $count - 1}]
    set members [lrange $sorted $first $last]
    set half [expr {[llength $members] / 2}]
    set chain {}
    set halves [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]]
    foreach side {south north} part $halves {
      set ys [lmap flop $part {lindex $flop 2}]
      set top [tcl::mathfunc::max {*}$ys]
      set bottom [tcl::mathfunc::min {*}$ys]
      set keyed {}
      foreach flop $part {
        lassign $flop name x y
        set row [expr {$side eq "south" ? int(($top - $y) / $band) : int(($y - $bottom) / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $name $row $key]
      }
      foreach entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
        lappend chain [lindex $entry 0]
      }
    }
    lappend chains $chain
  }
  return $chains
}

# Return the net on an output pin, making one if it has none
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Return the net that a scan input port feeds, past its port buffer if it has one
proc port_input_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Drive a scan output port from a chain's last net
# The RTL ties scan_out low through a buffer per port. The buffer nearest the tie takes the
# chain instead, and the tie goes once nothing else uses it.
proc drive_port {name chain_net} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "$name has no driver to replace"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      error "$name is driven by a $master, not by a buffer of a tie"
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    set source [$net getFirstOutput]
    if {$source ne "NULL" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
      break
    }
  }
  $input disconnect
  $input connect $chain_net
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    puts "Removed tie [[$source getInst] getName]"
    odb::dbInst_destroy [$source getInst]
    odb::dbNet_destroy $net
  }
}

# Read a chain record into a list of chains, each a list of {name clock} in shift order
proc read_chains {path} {
  set chains {}
  set record [open $path]
  while {[gets $record line] >= 0} {
    lassign [split $line " "] chain position clock name
    dict lappend chains $chain [list $name $clock]
  }
  close $record
  return [dict values $chains]
}

# Reorder a chain so that it visits the flops of each clock leaf in a row
# Flops on one leaf net see the same clock edge, so a scan hop between them needs no hold buffer.
# The leaves follow each other in the order of their first flop in the placed chain, which keeps
# the chain on its path across the column, and both ends stay where they are.
proc order_by_leaf {chain} {
  set block [ord::get_db_block]
  set leaves {}
  foreach flop [lrange $chain 1 end-1] {
    set net [[[$block findInst [lindex $flop 0]] findITerm CLK] getNet]
    dict lappend leaves [$net getName] $flop
  }
  return [list [lindex $chain 0] {*}[concat {*}[dict values $leaves]] [lindex $chain end]]
}

# Stitch a chain again in a new order between the same end nets
# Buffers that the old order left without a load are removed.
proc restitch_chain {old new} {
  set block [ord::get_db_block]
  set input [[[$block findInst [lindex $old 0 0]] findITerm SI] getNet]
  set output [[[$block findInst [lindex $old end 0]] findITerm QN] getNet]
  set freed {}
  set previous $input
  foreach flop $new {
    set inst [$block findInst [lindex $flop 0]]
    set scan_input [$inst findITerm SI]
    lappend freed [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  if {$previous ne $output} {
    error "the chain from [lindex $new 0 0] no longer ends on [lindex $old end 0]"
  }
  foreach net [lsort -unique $freed] {
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set buffer [$driver getInst]
      set upstream [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set net $upstream
    }
  }
}

# Write a chain record, one flop a line: chain, position, clock port and name
proc write_chains {chains path} {
  set record [open $path w]
  set chain_index 0
  foreach chain $chains {
    set position 0
    foreach flop $chain {
      puts $record "$chain_index $position [lindex $flop 1] [lindex $flop 0]"
      incr position
    }
    incr chain_index
  }
  close $record
}
