# Scan flip-flops

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_3_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every DFFHQN for the SDFH of the same drive and Vt
# swapMaster refuses a master with more pins, so each flop is made again under its own name. SE
# joins scan_en now. SI takes the flop's own QN until the chains are stitched, so each shift path
# exists from the start and gets its hold repair with the rest.
set flops [lmap inst [$block getInsts] {
  expr {[string match DFFHQN* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set swapped 0
foreach inst $flops {
  regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "[$inst getName] has no scan twin SDFHx${drive}_ASAP7_75t_$vt"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "Swapped $swapped flip-flops for SDFH"

# Stop on any flop left without a scan twin
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    error "[$inst getName] is a $master, which has no scan twin"
  }
}

save_stage 3_1_scan
