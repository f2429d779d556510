# Box arithmetic

# Split a box into rectangles that leave the holes open
# Boxes are lists of integers {x0 y0 x1 y1}. The box is cut into horizontal slabs at the hole
# edges, and slabs with the same free intervals are joined again.
proc subtract_boxes {box holes} {
  lassign $box x0 y0 x1 y1
  set cuts [list $y0 $y1]
  set inside {}
  foreach hole $holes {
    lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
    if {$hole_x1 <= $x0 || $hole_x0 >= $x1 || $hole_y1 <= $y0 || $hole_y0 >= $y1} {
      continue
    }
    lappend inside $hole
    lappend cuts [expr {max($hole_y0, $y0)}] [expr {min($hole_y1, $y1)}]
  }
  set cuts [lsort -integer -unique $cuts]
  set rects {}
  set open {}
  for {set i 0} {$i < [llength $cuts] - 1} {incr i} {
    set bottom [lindex $cuts $i]
    set top [lindex $cuts [expr {$i + 1}]]
    set spans {}
    foreach hole $inside {
      lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
      if {$hole_y0 <= $bottom && $hole_y1 >= $top} {
        lappend spans [list [expr {max($hole_x0, $x0)}] [expr {min($hole_x1, $x1)}]]
      }
    }
    set free {}
    set left $x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span span_x0 span_x1
      if {$span_x0 > $left} {
        lappend free [list $left $span_x0]
      }
      set left [expr {max($left, $span_x1)}]
    }
    if {$left < $x1} {
      lappend free [list $left $x1]
    }
    if {$free eq [dict keys $open] && [llength $free]} {
      continue
    }
    dict for {interval start} $open {
      lappend rects [list [lindex $interval 0] $start [lindex $interval 1] $bottom]
    }
    set open {}
    foreach interval $free {
      dict set open $interval $bottom
    }
  }
  dict for {interval start} $open {
    lappend rects [list [lindex $interval 0] $start [lindex $interval 1] $y1]
  }
  return $rects
}
