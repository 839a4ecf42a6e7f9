# a copy of a clock gate beside the loads that move to it, with the same inputs
proc clone_gate {gate loads name} {
  set block [ord::get_db_block]
  set clone [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin {CLK ENA SE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block ${name}_gclk]
  $net setSigType CLOCK
  [$clone findITerm GCLK] connect $net
  set x_total 0
  set y_total 0
  foreach load $loads {
    $load disconnect
    $load connect $net
    lassign [$load getAvgXY] found x y
    incr x_total $x
    incr y_total $y
  }
  $clone setLocation [expr {$x_total / [llength $loads]}] [expr {$y_total / [llength $loads]}]
  $clone setPlacementStatus PLACED
  return $clone
}
