# Pin map reader

# Read flow/pin_map.tsv as {name {direction layer x_min y_min x_max y_max}}
proc read_pin_map {path} {
  set pin_map {}
  set channel [open $path]
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    if {[string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    lassign $fields name direction layer x_min y_min x_max y_max
    set readable [expr {[llength $fields] == 9 && $direction in {INPUT OUTPUT} && ![dict exists $pin_map $name]}]
    foreach value [list $x_min $y_min $x_max $y_max] {
      if {![string is integer -strict $value]} {
        set readable 0
      }
    }
    if {!$readable || $x_min >= $x_max || $y_min >= $y_max} {
      close $channel
      error "$path line $line_number cannot be read: $line"
    }
    dict set pin_map $name [list $direction $layer $x_min $y_min $x_max $y_max]
  }
  close $channel
  return $pin_map
}
