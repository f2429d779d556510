# Pin edges

set pin_edges {
  left  {s_axis_*}
  right {m_axis_*}
  top   {clk cfg_* rst_n scan_*}
}
foreach {edge patterns} $pin_edges {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  puts "[llength $names] pins on the $edge edge"
  set_io_pin_constraint -pin_names $names -region $edge:*
}
