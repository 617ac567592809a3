# Items {x y ...} split into groups of near-equal size, by halving the
# wider side again and again
proc split_evenly {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set first [expr {$count / 2}]
  set cut [expr {round(double([llength $items]) * $first / $count)}]
  return [concat \
    [split_evenly [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_evenly [lrange $sorted $cut end] [expr {$count - $first}]]]
}
