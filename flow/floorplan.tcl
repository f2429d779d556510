# Floorplan

source [file join [file dirname [info script]] setup.tcl]

# Read the netlist and check its constraints
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $flow_dir/1_synth.v
link_design $::env(DESIGN_NAME)
read_constraints
check_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# Measure cells and macros
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict set macros [$inst getName] $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Cells %.1f um2, macros %.1f um2 in %d instances" $cell_area $macro_area [dict size $macros]]

# Take the frozen outline
# The core stands inside a margin of four rows.
set row_height 0.27
set site_width 0.054
set margin [expr {4 * $row_height}]
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um, %.1f%% used" $die_width $die_height \
  $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# Size the channels
# A channel holds the registers of the plan beside its SRAM pins and about five hold buffers for
# every SRAM input that faces it, at a third of its area, so routing to the pins keeps room. The
# rows stop short of each macro by its halo.
set hold_buffer [$db findMaster $::env(HOLD_BUF_CELL)]
set hold_buffer_area [expr {[um [$hold_buffer getWidth]] * [um [$hold_buffer getHeight]]}]
set scan_flop [$db findMaster SDFHx1_ASAP7_75t_L]
set flop_area [expr {[um [$scan_flop getWidth]] * [um [$scan_flop getHeight]]}]
proc input_count {name} {
  set count 0
  foreach mterm [[[dict get $::macros $name] getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}
proc channel_width {facing register_bits height} {
  set inputs 0
  foreach name $facing {
    incr inputs [input_count $name]
  }
  set area [expr {$inputs * $::env(HOLD_BUFFERS_PER_INPUT) * $::hold_buffer_area + $register_bits * $::flop_area}]
  set width [expr {$area / ($height / 3.0) + 2 * $::env(MACRO_ROWS_HALO_X)}]
  set width [expr {ceil($width / $::site_width) * $::site_width}]
  puts [format "Channel beside %s: %d inputs, %d register bits, %.2f um wide" $facing $inputs $register_bits $width]
  return $width
}
proc size {name} {
  set master [[dict get $::macros $name] getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [size u_descriptor_ram0/u_macro] descriptor_width descriptor_height
lassign [size u_level_ram/u_macro] level_width level_height
lassign [size u_block_ram0/u_macro] block_width block_height
# Leave a gap between stacked SRAMs
# The lowest output pin lies 0.048 um above the macro's edge, and M4 keeps 0.072 um from the wide
# blockage of the SRAM below, so the gap is one M4 pitch.
set sram_gap 0.048
set west_column_height [expr {2 * $descriptor_height + $level_height + 2 * $sram_gap}]
set east_column_height [expr {2 * $descriptor_height + $sram_gap}]

# The decoder channel takes the 256-bit input beat and the 256-bit word to write.
set decoder_channel [channel_width {u_descriptor_ram0/u_macro u_descriptor_ram1/u_macro u_level_ram/u_macro} 512 $west_column_height]
# The hold channel takes the 256-bit hold register and the 512-bit block register.
set hold_channel [channel_width {u_block_ram0/u_macro u_block_ram1/u_macro} 768 $block_height]
# The packer channel takes two 256-bit row registers and the streamer's 512-bit read register.
set packer_channel [channel_width {u_vertex_ram0/u_macro u_vertex_ram1/u_macro u_index_ram0/u_macro u_index_ram1/u_macro} 1024 $east_column_height]

# Place the west band
# The descriptor and level column stands against the west edge with its pins facing east. The
# block RAMs face each other across the hold channel, against the north edge.
set left $margin
set right [expr {$margin + $core_width}]
set bottom $margin
set top [expr {$margin + $core_height}]
place_macro -macro_name u_descriptor_ram0/u_macro -location [list $left $bottom] -orientation MY
place_macro -macro_name u_descriptor_ram1/u_macro \
  -location [list $left [expr {$bottom + $descriptor_height + $sram_gap}]] -orientation MY
place_macro -macro_name u_level_ram/u_macro \
  -location [list [expr {$left + $descriptor_width - $level_width}] [expr {$bottom + 2 * ($descriptor_height + $sram_gap)}]] \
  -orientation MY
set block_x [expr {$left + $descriptor_width + $decoder_channel}]
# Lower the pair by one M4 pitch because place_macro rounds its pins up onto the tracks.
set block_y [expr {$top - $block_height - 0.048}]
place_macro -macro_name u_block_ram0/u_macro -location [list $block_x $block_y] -orientation MY
place_macro -macro_name u_block_ram1/u_macro -location [list [expr {$block_x + $block_width + $hold_channel}] $block_y] -orientation R0

# Place the east band
# The index column stands against the east edge with its pins facing west, and the vertex column
# faces it across the packer channel. Both are centered, so the channel opens north and south.
set index_x [expr {$right - $descriptor_width}]
set vertex_x [expr {$index_x - $packer_channel - $descriptor_width}]
set east_y [expr {$bottom + ($core_height - $east_column_height) / 2}]
place_macro -macro_name u_vertex_ram0/u_macro -location [list $vertex_x $east_y] -orientation MY
place_macro -macro_name u_vertex_ram1/u_macro \
  -location [list $vertex_x [expr {$east_y + $descriptor_height + $sram_gap}]] -orientation MY
place_macro -macro_name u_index_ram0/u_macro -location [list $index_x $east_y] -orientation R0
place_macro -macro_name u_index_ram1/u_macro \
  -location [list $index_x [expr {$east_y + $descriptor_height + $sram_gap}]] -orientation R0
foreach inst [dict values $macros] {
  $inst setPlacementStatus FIRM
}

# Hold the macros to the plan
check_macros

# Block the monitor keep-out
# The keep-out is centered across the core and one third of the way up, and blocks M1 to M4. The
# placement blockage and the row cuts are rounded outward to the site and row grid, with room for
# half a rail, so the rails of the rows beside it stay whole.
set keepout $::env(KEEPOUT_SIZE)
set center_x [expr {$left + $core_width / 2.0}]
set center_y [expr {$bottom + $core_height / 3.0}]
set box [list [dbu [expr {$center_x - $keepout / 2.0}]] [dbu [expr {$center_y - $keepout / 2.0}]] \
  [dbu [expr {$center_x + $keepout / 2.0}]] [dbu [expr {$center_y + $keepout / 2.0}]]]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$box
}
set rail 0.009
set cut_box [list \
  [dbu [expr {$left + floor(($center_x - $keepout / 2.0 - $left) / $site_width) * $site_width}]] \
  [dbu [expr {$bottom + floor(($center_y - $keepout / 2.0 - $rail - $bottom) / $row_height) * $row_height}]] \
  [dbu [expr {$left + ceil(($center_x + $keepout / 2.0 - $left) / $site_width) * $site_width}]] \
  [dbu [expr {$bottom + ceil(($center_y + $keepout / 2.0 + $rail - $bottom) / $row_height) * $row_height}]]]
odb::dbBlockage_create $block {*}$cut_box
puts "Keep-out [lmap value $box {um $value}], rows cut at [lmap value $cut_box {um $value}]"

# Cut the rows at the keep-out
lassign $cut_box cut_left cut_bottom cut_right cut_top
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] >= $cut_top || [$row_box yMax] <= $cut_bottom} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set row_left [$row_box xMin]
  set row_right [$row_box xMax]
  set y [$row_box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $row_left $y $orient HORIZONTAL \
    [expr {($cut_left - $row_left) / $spacing}] $spacing
  odb::dbRow_create $block ${name}_east $site $cut_right $y $orient HORIZONTAL \
    [expr {($row_right - $cut_right) / $spacing}] $spacing
}

# Place the pins from the pin map
source [file join [file dirname [info script]] pins.tcl]

save_stage 2_1_floorplan
