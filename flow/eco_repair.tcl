# ECO, third session: repair on the extracted wires by new and moved cells, and reroute
# This session reads the routed database with the flavor swaps made (5_3_eco_swapped), whose wires
# are those that were extracted.

source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
load_extracted_stage 5_3_eco_swapped
unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]
report_state "After the flavor swaps:"

# Repair on the extracted wires by new and moved cells, and reroute their nets
proc cell_layout {inst} {
  list [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}] {*}[$inst getLocation]
}

# Split every tie net with more than one load
# The load nearest the tie stays on its net. Each other load gets a new tie of the same cell, placed
# on the load and legalized with the other new cells, named tieN in the module of the old tie.
proc split_tie_nets {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match TIE* [$master getName]]} {
      continue
    }
    set out NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set out $iterm
      }
    }
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    set net [$out getNet]
    if {[llength [$net getBTerms]] > 0} {
      error "tie [$inst getName] drives a port"
    }
    lassign [$inst getLocation] tie_x tie_y
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $out} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list [expr {abs($x - $tie_x) + abs($y - $tie_y)}] $iterm]
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    lappend ::split_nets $net
    set module [expr {[string first / [$inst getName]] >= 0 ? "[file dirname [$inst getName]]/" : ""}]
    foreach load [lrange [lsort -integer -index 0 $loads] 1 end] {
      set load [lindex $load 1]
      incr ::tie_count
      while {[$block findInst ${module}tie$::tie_count] ne "NULL"} {
        incr ::tie_count
      }
      set tie [odb::dbInst_create $block $master ${module}tie$::tie_count]
      set tie_net [odb::dbNet_create $block ${module}tie_net$::tie_count]
      $tie_net setSigType SIGNAL
      [$tie findITerm [[$out getMTerm] getName]] connect $tie_net
      $load disconnect
      $load connect $tie_net
      $tie setLocation {*}[[$load getInst] getLocation]
      $tie setPlacementStatus PLACED
      incr count
    }
  }
  puts "Split tie nets with $count new ties"
}
set ::tie_count 0
set ::split_nets {}

proc repair_and_reroute {} {
  # Note every cell's layout and place
  # A flavor swap keeps the layout, so it does not count as a change below.
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_layout $inst]
  }

  # Give each load of a tie cell a tie of its own
  # The floorplan does not split tie nets, so synthesis's ties reach up to 144 buffers. On run 9's
  # routed wires, ties in the block gather and the cluster packer drove nets spanning 198 and
  # 139 um, 490 ps of slew against a 320 ps limit. The resizer's repair_tie_fanout, which removes
  # the old tie and its net inside the incremental global route, was followed by a crash (signal
  # 11) in the next repair_design, so the split is made here without removing any net.
  split_tie_nets

  # Repair slew, setup and hold on the extracted wires
  # Cells that these add or move get new wires below. The hold margin is smaller than the flow's
  # 10 ps, because these are extracted wires, and a larger one would touch thousands of nets that
  # the global-route repair left between 2 and 10 ps.
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    repair_design
  }
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 3

  # Move the clock leaf buffers that stand far from their registers
  move_far_leaves 10

  # Legalize the new, resized and moved cells around the others
  # Unchanged cells are locked for this, so that only those cells move and few nets lose their
  # wires. A flavor swap keeps a cell unchanged, and a moved leaf buffer is not.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_layout $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Collect every net of a new, resized or moved cell
  set touched {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [cell_layout $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }

  # The split tie nets keep one load, so their old wires reach loads that are no longer theirs
  foreach net $::split_nets {
    dict set touched [$net getName] $net
  }

  # Reroute the nets of the pins that the router found without access in an earlier attempt
  # Reconnecting the pin marks the net for the incremental global route.
  set access_file $::flow_dir/5_3_eco_access_pins.txt
  if {[file exists $access_file]} {
    foreach pin [split [string trim [exec cat $access_file]] \n] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "no instance for the pin $pin"
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      set net [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      dict set touched [$net getName] $net
      puts "Rerouting [$net getName] for the pin $pin"
    }
  }

  # Take the wires off those nets and route them again
  if {[dict size $touched] > 0} {
    foreach net [dict values $touched] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "Rerouting [dict size $touched] nets"
    global_route -end_incremental -congestion_report_file $::report_dir/5_3_congestion.rpt
    return 1
  }
  puts "No cell changed, so no net is rerouted"
  return 0
}

# Leave the wires alone when the swaps were enough
# Where cells were added or moved, the database goes to the detailed router with its new global
# route (5_3_eco_grt); eco_route.tcl routes it in a session of its own, without this session's
# timing data. In this session the router was killed for memory at 36.5 GB in its first pass, with
# other jobs on the machine; the detailed-route stage peaked at 39.0 GB.
set violations [violation_count]
set reroute 0
if {$violations > 0} {
  puts "$violations endpoints and pins still fail, so cells are added and moved"
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment M2-M3 0.5
  set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  global_route -start_incremental
  set reroute [repair_and_reroute]
} else {
  puts "No violation is left, so no cell moves and no net is rerouted"
}
if {$reroute} {
  save_stage 5_3_eco_grt
} else {
  if {![design_is_routed]} {
    error "some nets are not routed"
  }
  file copy -force $report_dir/5_2_route_drc.rpt $report_dir/5_3_route_drc.rpt
  save_stage 5_3_eco
}
