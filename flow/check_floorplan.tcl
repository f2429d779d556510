# Floorplan and scan check

set flow_dir $::env(FLOW_DIR)
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/3_3_place.odb"}]
set failures 0

# Print one item and count it if it failed
proc check {name passed detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr ::failures
  }
}

# Measure and compare boxes
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc bounds {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a a_left a_bottom a_right a_top
  lassign $b b_left b_bottom b_right b_top
  return [expr {$a_left < $b_right && $a_right > $b_left && $a_bottom < $b_top && $a_top > $b_bottom}]
}

proc covers {a b} {
  lassign $a a_left a_bottom a_right a_top
  lassign $b b_left b_bottom b_right b_top
  return [expr {$a_left <= $b_left && $a_right >= $b_right && $a_bottom <= $b_bottom && $a_top >= $b_top}]
}

# Count the names in a list and show the first few
proc counted {names text} {
  set detail "[llength $names] $text"
  if {[llength $names]} {
    append detail " ([lrange $names 0 4])"
  }
  return $detail
}

proc level {layer} {
  return [expr {$layer eq "NULL" ? 0 : [$layer getRoutingLevel]}]
}

# Return the via of a shape, which pdngen and the router make as block vias
proc via_of {shape block_via} {
  set via [$shape getTechVia]
  return [expr {$via eq "NULL" ? [$shape $block_via] : $via}]
}

# Follow a net back through buffers and inverters to the pin or port that drives it, and
# return that object with the number of inverters passed
proc source_of {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $bterm $inversions]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list NULL $inversions]
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|HB|INV|CKINV)} [$master getName] -> kind]} {
      return [list $driver $inversions]
    }
    if {[string match *INV $kind]} {
      incr inversions
    }
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [list NULL $inversions]
}

# Name the clock port behind a register clock pin, through buffers, inverters and clock gates
proc clock_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lassign [source_of $net] driver
    if {$driver eq "NULL"} {
      return none
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    if {![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return none
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return none
}

# Read the floorplan and the placed design
puts "Reading $flow_dir/2_1_floorplan.odb and $placed"
set start [odb::dbDatabase_create]
odb::read_db $start $flow_dir/2_1_floorplan.odb
set start_block [[$start getChip] getBlock]
read_db $placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Hold the settings to the targets
check outline_setting [expr {$::env(DIE_WIDTH) == 306.018 && $::env(DIE_HEIGHT) == 191.160}] \
  "DIE_WIDTH is $::env(DIE_WIDTH), DIE_HEIGHT $::env(DIE_HEIGHT)"
check keepout_setting [expr {$::env(KEEPOUT_SIZE) == 24}] "KEEPOUT_SIZE is $::env(KEEPOUT_SIZE)"
check routing_setting [expr {$::env(MIN_ROUTING_LAYER) in {M1 M2} && $::env(MAX_ROUTING_LAYER) eq "M7"}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

# Check the outline
set ratio [expr {double([$die dx]) / [$die dy]}]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
check outline [expr {abs($ratio - 1.6) <= 0.01 && $die_area >= 58380 && $die_area <= 58620}] \
  [format "die %.3f x %.3f um, %.1f um2, ratio %.3f" [um [$die dx]] [um [$die dy]] $die_area $ratio]

# Check the starting utilization
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set start_core [$start_block getCoreArea]
set utilization [expr {100.0 * $used / ([um [$start_core dx]] * [um [$start_core dy]])}]
check utilization [expr {abs($utilization - 47) <= 0.5}] [format "%.2f%% of the core at the floorplan" $utilization]

# Check the keep-out
# It is 24 um square, centered across the core and one third of the way up from its south edge.
set size [expr {24 * $dbu}]
set center_x [expr {[$core xMin] + [$core dx] / 2.0}]
set center_y [expr {[$core yMin] + [$core dy] / 3.0}]
set keepout [list [expr {round($center_x - $size / 2.0)}] [expr {round($center_y - $size / 2.0)}] \
  [expr {round($center_x + $size / 2.0)}] [expr {round($center_y + $size / 2.0)}]]
puts "Keep-out [lmap value $keepout {um $value}]"

set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [bounds [$inst getBBox]] $keepout]} {
    lappend inside [$inst getName]
  }
}
check keepout_cells [expr {[llength $inside] == 0}] "[llength $inside] instances overlap the keep-out [lrange $inside 0 4]"

set crossing {}
foreach row [$block getRows] {
  if {[overlaps [bounds [$row getBBox]] $keepout]} {
    lappend crossing [$row getName]
  }
}
check keepout_rows [expr {[llength $crossing] == 0}] "[llength $crossing] rows enter the keep-out [lrange $crossing 0 4]"

set blocked 0
foreach blockage [$block getBlockages] {
  if {[covers [bounds [$blockage getBBox]] $keepout]} {
    set blocked 1
  }
}
check keepout_blockage $blocked "placement blockage over the keep-out"

foreach layer {M1 M2 M3 M4} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [covers [bounds $box] $keepout]} {
      set covered 1
    }
  }
  check keepout_$layer $covered "routing obstruction over the keep-out on $layer"
}

# Collect the wires on M1 to M4 that enter the keep-out, and the signal wires above M7
set low_shapes {}
set high_signals {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set bottom [level [[via_of $sbox getBlockVia] getBottomLayer]]
      } else {
        set bottom [level [$sbox getTechLayer]]
      }
      if {$bottom <= 4 && [overlaps [bounds $sbox] $keepout]} {
        lappend low_shapes [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [via_of $box getVia]
        set bottom [level [$via getBottomLayer]]
        set top [level [$via getTopLayer]]
      } else {
        set bottom [level [$box getTechLayer]]
        set top $bottom
      }
      if {$bottom <= 4 && [overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} {
        lappend low_shapes [$net getName]
      }
      if {$top > 7 && [$net getSigType] ni {POWER GROUND}} {
        lappend high_signals [$net getName]
      }
    }
  }
}
set low_shapes [lsort -unique $low_shapes]
set high_signals [lsort -unique $high_signals]
check keepout_wires [expr {[llength $low_shapes] == 0}] \
  "[llength $low_shapes] nets with M1 to M4 shapes in the keep-out [lrange $low_shapes 0 4]"
check signal_layers [expr {[llength $high_signals] == 0}] \
  "[llength $high_signals] signal nets with wires above M7 [lrange $high_signals 0 4]"

# Check the pin edges and layers
# The stream pins run over the macros on M6, and the north pins are on M5.
set sides {
  s_axis_* {west M6}
  m_axis_* {east M6}
  cfg_*    {north M5}
  clk      {north M5}
  rst_n    {north M5}
  scan_*   {north M5}
}
set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side none
  set layer none
  foreach {pattern wanted} $sides {
    if {[string match $pattern $name]} {
      lassign $wanted side layer
      break
    }
  }
  incr count
  set edge [dict get {west xMin east xMax north yMax none none} $side]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced $name
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      if {$edge eq "none" || [$box $edge] != [$die $edge] || [[$box getTechLayer] getName] ne $layer} {
        lappend misplaced $name
      }
    }
  }
}
set misplaced [lsort -unique $misplaced]

# Read the pin map
# The chip floorplans from the abstract of release 1.0, so every signal pin must keep the layer and
# shape that the pin map gives it, and the map and the ports must name the same pins.
source [file join [file dirname [file normalize [info script]]] pin_map_read.tcl]
set map_file [file join [file dirname [file normalize [info script]]] pin_map.tsv]
puts "Reading $map_file"
set pin_map [read_pin_map $map_file]

# Compare every signal pin with the map
set unmapped {}
set moved {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $pin_map $name]} {
    lappend unmapped $name
    continue
  }
  set shapes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [list [$bterm getIoType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$shapes ne [list [dict get $pin_map $name]]} {
    lappend moved $name
  }
}
set portless {}
foreach name [dict keys $pin_map] {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend portless $name
  }
}
set failed_pins [expr {[llength $misplaced] + [llength $moved] + [llength $unmapped] + [llength $portless]}]
check pins [expr {$count > 0 && $failed_pins == 0}] [join [list "$count signal pins" \
  [counted $misplaced "off their edge or layer"] [counted [lsort -dictionary $moved] "away from the pin map"] \
  [counted $unmapped "missing from the map"] [counted $portless "lines of the map without a port"]] ", "]

# Check the macro orientations and bands
# Each column faces its channel. The input memories stand in the west band and the cluster
# memories in the east band.
set plan {
  u_descriptor_ram0/u_macro {MY west}
  u_descriptor_ram1/u_macro {MY west}
  u_level_ram/u_macro       {MY west}
  u_block_ram0/u_macro      {MY west}
  u_block_ram1/u_macro      {R0 west}
  u_vertex_ram0/u_macro     {MY east}
  u_vertex_ram1/u_macro     {MY east}
  u_index_ram0/u_macro      {R0 east}
  u_index_ram1/u_macro      {R0 east}
}
set middle [expr {[$core xMin] + [$core dx] / 2}]
dict for {name wanted} $plan {
  lassign $wanted orientation band
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    check macro_$name 0 "missing"
    continue
  }
  set box [$inst getBBox]
  set found [expr {[$box xMax] <= $middle ? "west" : [$box xMin] >= $middle ? "east" : "middle"}]
  check macro_$name [expr {[$inst getOrient] eq $orientation && $found eq $band}] \
    "[$inst getOrient] in the $found band, planned $orientation in the $band band"
}
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr count
  }
}
check macro_count [expr {$count == [dict size $plan]}] "$count macros, [dict size $plan] planned"

# Check the gaps between stacked SRAMs
# M4 keeps 0.072 um from the wide blockage of the SRAM below, so the gap and the height of the
# upper SRAM's lowest signal pin must add up to that.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set stacks 0
foreach upper $macros {
  set upper_box [$upper getBBox]
  set lowest ""
  foreach iterm [$upper getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set offset [expr {[[$iterm getBBox] yMin] - [$upper_box yMin]}]
      if {$lowest eq "" || $offset < $lowest} {
        set lowest $offset
      }
    }
  }
  set nearest ""
  foreach lower $macros {
    set lower_box [$lower getBBox]
    if {$lower eq $upper || [$lower_box yMax] > [$upper_box yMin]
        || [$lower_box xMax] <= [$upper_box xMin] || [$lower_box xMin] >= [$upper_box xMax]} {
      continue
    }
    set gap [expr {[$upper_box yMin] - [$lower_box yMax]}]
    if {[um $gap] <= 10 && ($nearest eq "" || $gap < [lindex $nearest 0])} {
      set nearest [list $gap [$lower getName]]
    }
  }
  if {$nearest ne ""} {
    lassign $nearest gap lower
    incr stacks
    check sram_gap_[$upper getName] [expr {[um [expr {$gap + $lowest}]] >= 0.072 - 1e-6}] \
      [format "%.3f um above $lower, lowest pin %.3f um above its edge" [um $gap] [um $lowest]]
  }
}
check sram_stacks [expr {$stacks == 4}] "$stacks SRAMs stacked on another, 4 planned"

# Check the power pins
set power_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict incr power_layers [[$box getTechLayer] getName]
    }
  }
}
check power_pins [expr {[lsort [dict keys $power_layers]] eq {M8 M9}}] "power pin shapes by layer: $power_layers"

# Check the SLVT share
set cells 0
set fast 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isBlock]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr fast
  }
}
set share [expr {$cells ? 100.0 * $fast / $cells : 0.0}]
check slvt_share [expr {$cells > 0 && $share <= 25.0}] [format "%d of %d cells SLVT, %.1f%%" $fast $cells $share]

# Check the scan flip-flops and enables
# Every flip-flop is a scan flip-flop, and every scan flip-flop and clock gate takes its SE from
# scan_en through buffers alone.
set scan_enable [$block findBTerm scan_en]
set flops {}
set plain {}
set loose {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    lappend plain [$inst getName]
    continue
  } elseif {![string match ICG* $master]} {
    continue
  }
  lassign [source_of [[$inst findITerm SE] getNet]] source inversions
  if {$source ne $scan_enable || $inversions % 2} {
    lappend loose [$inst getName]
  }
}
check scan_flops [expr {[llength $flops] > 0 && [llength $plain] == 0}] \
  "[llength $flops] scan flip-flops, [llength $plain] other registers [lrange $plain 0 4]"
check scan_enable [expr {[llength $loose] == 0}] "[llength $loose] SE pins not on scan_en [lrange $loose 0 4]"

# Check the chains
# Until the chains are stitched, each SI takes its own flop's QN and every scan_out is tied low.
# Once any is stitched, there must be 16 chains from scan_in[i] to scan_out[i], each on one clock,
# and none may end on a synchronizer's first stage.
set next {}
set looped 0
foreach inst $flops {
  lassign [source_of [[$inst findITerm SI] getNet]] source
  if {$source ne "NULL" && [string match *dbITerm* $source] && [$source getInst] eq $inst} {
    incr looped
    continue
  }
  set key [expr {$source eq "NULL" ? "NULL" : [string match *dbITerm* $source] ? [$source getInst] : $source}]
  dict lappend next $key $inst
}
set tied 0
set ends {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    continue
  }
  lassign [source_of [$port getNet]] source
  if {$source ne "NULL" && [string match *dbITerm* $source]
      && [regexp {^TIE} [[[$source getInst] getMaster] getName]]} {
    incr tied
  } elseif {$source ne "NULL" && [string match *dbITerm* $source]} {
    dict set ends [$source getInst] $chain
  }
}
if {$looped == [llength $flops] && $tied == 16} {
  puts "SKIP chains: not stitched yet, every SI takes its own flop's QN and every scan_out is tied low"
} else {
  set problems {}
  set visited 0
  if {$looped > 0} {
    lappend problems "$looped flops outside any chain"
  }
  if {[dict exists $next NULL]} {
    lappend problems "[llength [dict get $next NULL]] SI pins without a source"
  }
  for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      lappend problems "scan_in\[$chain\] missing"
      continue
    }
    set wanted [expr {$chain == 15 ? "cfg_clk" : "clk"}]
    set current $port
    set last ""
    set length 0
    set strangers {}
    while {[dict exists $next $current]} {
      set sinks [dict get $next $current]
      if {[llength $sinks] > 1} {
        lappend problems "chain $chain forks after $length flops"
        break
      }
      set current [lindex $sinks 0]
      set last $current
      incr length
      incr visited
      if {[clock_of [$current findITerm CLK]] ne $wanted} {
        lappend strangers [$current getName]
      }
      if {$length > [llength $flops]} {
        lappend problems "chain $chain loops"
        break
      }
    }
    if {[llength $strangers]} {
      lappend problems "chain $chain holds [llength $strangers] flops not on $wanted, first [lindex $strangers 0]"
    }
    if {$last eq "" || ![dict exists $ends $last] || [dict get $ends $last] != $chain} {
      lappend problems "chain $chain from scan_in does not reach scan_out\[$chain\] ($length flops)"
    } elseif {[string match *first_stage* [$last getName]]} {
      lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
    }
  }
  if {$visited != [llength $flops]} {
    lappend problems "[expr {[llength $flops] - $visited}] flops not reached from a scan_in"
  }
  if {[llength $problems] == 0} {
    check chains 1 "[llength $flops] flops in 16 chains"
  } else {
    check chains 0 "[llength $flops] flops, [join [lrange $problems 0 4] {, }]"
  }
}

puts "$failures failed"
exit [expr {$failures > 0}]
