source flow/lib/init.tcl
load_stage 2_floorplan 0

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
foreach layer $grid_rails {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
foreach strap $grid_straps {
  add_pdn_stripe -grid core {*}$strap
}
# an entry is a layer pair, optionally followed by add_pdn_connect options such as -cut_pitch
foreach layers $grid_connects {
  add_pdn_connect -grid core -layers [lrange $layers 0 1] {*}[lrange $layers 2 end]
}

# Macro supply pins are joined from the first strap layer above them, or from straps of the
# macro grid, which replace the core straps over the macro and its grid halo.
if {![info exists macro_grid_straps]} {
  set macro_grid_straps {}
}
if {![info exists macro_grid_halo]} {
  set macro_grid_halo $macro_halo
}
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [lrepeat 4 $macro_grid_halo]
# -offset middle lays a pair of straps astride the macro's middle, because the drop analysis
# feeds a macro's current into the middle of each of its supply pin shapes.
foreach strap $macro_grid_straps {
  if {[dict exists $strap -offset] && [dict get $strap -offset] eq "middle"} {
    set master [[ord::get_db] findMaster [lindex $macros 0]]
    set size [$master getWidth]
    if {[[[ord::get_db_tech] findLayer [dict get $strap -layer]] getDirection] eq "HORIZONTAL"} {
      set size [$master getHeight]
    }
    set first [expr {[microns $size] / 2 - ([dict get $strap -width] + [dict get $strap -spacing]) / 2}]
    dict set strap -offset [format %.3f [expr {fmod($first, [dict get $strap -pitch])}]]
  }
  add_pdn_stripe -grid macros {*}$strap
}
foreach layers $macro_grid_connects {
  add_pdn_connect -grid macros -layers [lrange $layers 0 1] {*}[lrange $layers 2 end]
}

pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage 3_pdn
