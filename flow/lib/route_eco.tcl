source flow/lib/init.tcl
set ::clock_tree_built 1
load_stage 5_2_route
foreach port $free_in_repair {
  unset_case_analysis [get_ports $port]
}

# A block that sets eco_repair 0 keeps its routed database as it is. It is saved before any
# extraction, since extraction drops the router's patches from the database (the first top
# saved without them lost 12,164 via enclosures on M2 in its GDS).
set repair [expr {![info exists eco_repair] || $eco_repair}]
if {!$repair} {
  save_stage 5_3_eco
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/5_3_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out/5_3_eco.spef
  }
  report_stage 5_3_eco
  exit
}

# routed parasitics of each corner, over placement estimates, which the nets that the repair
# changes fall back to
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_3_eco.before.spef
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_3_eco.before.spef
}
report_stage 5_3_eco_before

# each net's pins and their places, to find the nets that the repair touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}
set before [net_pins]

# Cells in place stay locked, so that only the cells that the repair adds or resizes move.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# The repair sees extracted parasitics on the nets that it leaves alone. With every placed cell
# locked, detailed placement moves only the new cells, and the incremental global route's pin
# access, which crashed at the top's global route stage once repaired cells had moved, stands.
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of every net whose pins changed or moved are taken up and routed again.
set after [net_pins]
set touched {}
dict for {name entries} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $entries} {
    lappend touched $name
  }
}
puts "nets touched by the repair: [llength $touched]"
foreach name $touched {
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental -congestion_report_file $out/reports/5_3_eco.congestion.rpt
if {[llength $touched]} {
  detailed_route \
    -output_drc $out/reports/5_3_eco.drc.rpt -output_maze $out/reports/5_3_eco.maze.log \
    -droute_end_iter $route_iterations -verbose 1
  set violations [detailed_route_num_drvs]
  puts "detailed route violations after the repair: $violations"
  if {$violations > 0 && !([info exists route_markers_kept] && $route_markers_kept)} {
    save_stage 5_3_eco_failed
    error "the repair's detailed route left $violations violations, see $out/reports/5_3_eco.drc.rpt"
  }
}

# With nothing touched the routed database stands as it was written, router's patches included.
if {[llength $touched]} {
  save_stage 5_3_eco
} else {
  file copy -force $out/5_2_route.odb $out/5_3_eco.odb
  # the copy keeps the routed database's time in whole seconds, which make would take as older
  file mtime $out/5_3_eco.odb [clock seconds]
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_3_eco.spef
}
report_stage 5_3_eco
