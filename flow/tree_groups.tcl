# centre of a pin's cell, in database units
proc tree_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# groups of at most fanout points {item x y}, split at the median of the longer side
# with max_span (half perimeter, database units) a group of more than 8 points, the kit's fanout
# limit, that spreads wider is split too
proc tree_bisect {points fanout {max_span inf}} {
  if { [llength $points] <= $fanout && [llength $points] <= 8 } {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $points] <= $fanout && $width + $height <= $max_span } {
    return [list $points]
  }
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $points]
  # split on a multiple of the fanout so that the leaves fill up
  set groups [expr { max(2, ([llength $sorted] + $fanout - 1) / $fanout) }]
  set half [expr { (($groups + 1) / 2) * $fanout }]
  if { $half >= [llength $sorted] } {
    set half [expr { [llength $sorted] / 2 }]
  }
  return [concat [tree_bisect [lrange $sorted 0 [expr { $half - 1 }]] $fanout $max_span] \
                 [tree_bisect [lrange $sorted $half end] $fanout $max_span]]
}
