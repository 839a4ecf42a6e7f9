source flow/lib/init.tcl
set ::clock_tree_built 1
if {![info exists eco_input]} {
  set eco_input 5_2_route
  set eco_stage 5_3_eco
}
load_stage $eco_input
if {[info exists route_threads]} {
  set_thread_count $route_threads
}
foreach port $free_in_repair {
  unset_case_analysis [get_ports $port]
}

# A block that sets eco_repair 0 keeps its routed database as it is. It is saved before any
# extraction, since extraction drops the router's patches from the database (the first top
# saved without them lost 12,164 via enclosures on M2 in its GDS).
set repair [expr {![info exists eco_repair] || $eco_repair}]
if {!$repair} {
  save_stage $eco_stage
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/$eco_stage.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out/$eco_stage.spef
  }
  report_stage $eco_stage
  exit
}

# Extraction rewrites every wire in an order of its own and drops the router's patches, and the
# detailed router misreads the rewritten wires (559,639 violations after its first iteration on
# the lane). Extraction therefore runs on copies, and each net that the repair leaves alone gets
# its routed wire back before routing.
set block [ord::get_db_block]
set routed_wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire detach
    [odb::dbWire_create $net] append $wire
    dict set routed_wires [$net getName] $wire
  }
}

# routed parasitics of each corner, over placement estimates, which the nets that the repair
# changes fall back to
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$eco_stage.before.spef
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out/$eco_stage.before.spef
}
report_stage ${eco_stage}_before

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
    lappend locked [$inst getName]
  }
}

# The repair sees extracted parasitics on the nets that it leaves alone. With every placed cell
# locked, detailed placement moves only the new cells, and the incremental global route's pin
# access, which crashed at the top's global route stage once repaired cells had moved, stands.
global_route -start_incremental
# A stage that names eco_edits makes the block's own edits in that file of the block's folder
# in place of the repair.
if {[info exists eco_edits]} {
  source $block_dir/$eco_edits
} else {
  if {![info exists eco_slew_margin]} {
    set eco_slew_margin 0
  }
  repair_electrical -slew_margin $eco_slew_margin
  # repair_design judges its buffering on its own estimate of each wire and leaves some nets over
  # their limit on the routed wires; a block that names a repeater cell gets repeaters on those
  # nets from their extracted slew (flow/lib/slew_buffer.tcl).
  if {[info exists eco_slew_repeater]} {
    source flow/lib/slew_buffer.tcl
    lassign $eco_slew_repeater cell spacing near spaced_limit
    # names must start with a letter: write_verilog leaves a name such as 5_4_eco_slew_net1 as it is
    set repeaters [buffer_extracted_slew $eco_slew_margin $cell $spacing $near $spaced_limit \
      eco_[string map {_eco {}} $eco_stage]]
    puts "slew repeaters inserted: $repeaters"
  }
  if {![info exists eco_setup_margin]} {
    set eco_setup_margin $setup_margin
  }
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
}
detailed_placement
check_placement -verbose
# cells that the edits removed are gone from the database
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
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
set touched_set [dict create]
foreach name $touched {
  dict set touched_set $name 1
}
dict for {name wire} $routed_wires {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
  }
  if {$net eq "NULL" || [dict exists $touched_set $name]} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental -congestion_report_file $out/reports/$eco_stage.congestion.rpt

# The router's own schedule routes every net again (its first three iterations take up every
# net in each window), so its steps are given one by one: window size, offset, maze iterations,
# costs of violations, markers and fixed shapes, marker decay, rip-up mode and guide following.
# Iteration 0 runs in the incremental mode (3), which routes only the nets without a wire and
# keeps every wire read from the database, and marker-driven steps (mode 0) then repair what
# the new wires meet. A window of the incremental pass costs about as much with nothing to
# route, so its windows are 28 gcells and not 7 (14 cpu minutes on the lane, against 42).
# The option -single_step_dr and the command drt::step_dr are not in the tool's help; their
# arguments follow the router's own schedule in this OpenROAD build, and may change with it.
if {![info exists eco_route_steps]} {
  set eco_route_steps $route_iterations
}
if {[llength $touched]} {
  detailed_route -single_step_dr -output_drc $out/reports/$eco_stage.drc.rpt -verbose 1
  drt::step_dr 28 0 3 8 0 8 0.95 3 1
  set steps 1

  # A block may stop the marker steps once the count has not fallen for eco_route_patience steps.
  set fewest [detailed_route_num_drvs]
  set stalled 0
  foreach {maze drc marker shape decay} {
    8 8 32 16 0.95
    8 16 32 24 0.95
    8 32 32 80 0.95
    8 64 64 400 0.95
    8 128 128 800 0.99
    16 128 128 800 0.99
    32 256 256 800 0.999
    64 512 512 800 0.999
  } {
    foreach offset {0 -1 -2 -3 -4 -5 -6} {
      if {[detailed_route_num_drvs] == 0 || $steps >= $eco_route_steps} {
        break
      }
      if {[info exists eco_route_patience] && $stalled >= $eco_route_patience} {
        break
      }
      drt::step_dr 7 $offset $maze $drc $marker $shape $decay 0 0
      incr steps
      if {[detailed_route_num_drvs] < $fewest} {
        set fewest [detailed_route_num_drvs]
        set stalled 0
      } else {
        incr stalled
      }
    }
  }
  drt::step_end
  set violations [detailed_route_num_drvs]
  puts "detailed route violations after the repair: $violations"
  if {$violations > 0 && !([info exists route_markers_kept] && $route_markers_kept)} {
    save_stage ${eco_stage}_failed
    error "the repair's detailed route left $violations violations, see $out/reports/$eco_stage.drc.rpt"
  }
}

# With nothing touched the routed database stands as it was written, router's patches included.
if {[llength $touched]} {
  save_stage $eco_stage
} else {
  file copy -force $out/$eco_input.odb $out/$eco_stage.odb
  # the copy keeps the routed database's time in whole seconds, which make would take as older
  file mtime $out/$eco_stage.odb [clock seconds]
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$eco_stage.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/$eco_stage.spef
}
report_stage $eco_stage
