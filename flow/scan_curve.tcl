# Hilbert curve index of a grid cell, for ordering scan flops by location

proc hilbert_index {size x y} {
  set index 0
  for {set span [expr {$size / 2}]} {$span > 0} {set span [expr {$span / 2}]} {
    set right [expr {($x & $span) > 0}]
    set upper [expr {($y & $span) > 0}]
    incr index [expr {$span * $span * ((3 * $right) ^ $upper)}]
    if {!$upper} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}
