# Core area of a rectilinear die, an L included

# Return the die's corners in um, without repeated or collinear points
proc die_corners {} {
  global block dbu
  set points {}
  set vector [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$vector size]} {incr i} {
    set point [$vector get $i]
    lappend points [list [expr {double([$point getX]) / $dbu}] [expr {double([$point getY]) / $dbu}]]
  }
  if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  set corners {}
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points [expr {($i - 1 + $count) % $count}]] ax ay
    lassign [lindex $points $i] bx by
    lassign [lindex $points [expr {($i + 1) % $count}]] cx cy
    if {($ax == $bx && $bx == $cx) || ($ay == $by && $by == $cy)} {
      continue
    }
    lappend corners [list $bx $by]
  }
  return $corners
}

# Return the signed area of a polygon, positive when counter-clockwise
proc polygon_area {corners} {
  set sum 0.0
  set count [llength $corners]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $corners $i] ax ay
    lassign [lindex $corners [expr {($i + 1) % $count}]] bx by
    set sum [expr {$sum + $ax * $by - $bx * $ay}]
  }
  expr {$sum / 2.0}
}

# Return a rectilinear polygon moved inwards by margin on every edge
proc inset_polygon {corners margin} {
  set turn [expr {[polygon_area $corners] > 0 ? 1.0 : -1.0}]
  set count [llength $corners]
  set inset {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $corners [expr {($i - 1 + $count) % $count}]] ax ay
    lassign [lindex $corners $i] bx by
    lassign [lindex $corners [expr {($i + 1) % $count}]] cx cy
    set nx [expr {$turn * (($ay - $by) / max(1e-9, hypot($bx - $ax, $by - $ay)) + ($by - $cy) / max(1e-9, hypot($cx - $bx, $cy - $by)))}]
    set ny [expr {$turn * (($bx - $ax) / max(1e-9, hypot($bx - $ax, $by - $ay)) + ($cx - $bx) / max(1e-9, hypot($cx - $bx, $cy - $by)))}]
    lappend inset [list [expr {$bx + $margin * $nx}] [expr {$by + $margin * $ny}]]
  }
  return $inset
}

# Return the core's margin from the die, the same on every side
proc core_margin {} {
  global block dbu
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
    [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
  if {[llength [lsort -unique $margins]] != 1} {
    error "core margins differ: $margins"
  }
  expr {double([lindex $margins 0]) / $dbu}
}

# Return the core area in um2 over the die's outline, notch left out
proc core_area {} {
  expr {abs([polygon_area [inset_polygon [die_corners] [core_margin]]])}
}
