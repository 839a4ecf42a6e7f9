# Shift mode holds scan_en at 1, which holds every ICG's SE at 1, and OpenSTA passes no rising
# edge through an ICG whose SE or ENA is held at 1. The registers behind the clock gates would
# then have no clock in shift mode (the TX FIFO's storage among them), and every path into them
# would go untimed. Their SE pins are held at 0 instead, so that the clock passes with the
# enables left free; sta warns once a gate (1521) that this differs from the propagated 1.
proc release_clock_gates {mode} {
  if {$mode ne "shift"} {
    return
  }
  set enables {}
  foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICGx*"] {
    lappend enables [get_pins [get_full_name $gate]/SE]
  }
  if {![llength $enables]} {
    error "release_clock_gates: no ICG cell in the design"
  }
  set_case_analysis 0 $enables
  puts "clock gates with SE held at 0 in shift mode: [llength $enables]"
}
