set block $::env(BLOCK)
set block_dir flow/$block
if {[info exists ::env(BLOCK_DIR)]} {
  set block_dir $::env(BLOCK_DIR)
}
set out build/$block
if {[info exists ::env(OUT)]} {
  set out $::env(OUT)
}
file mkdir $out/reports

source flow/lib/platform.tcl
source $block_dir/setup.tcl
source $block_dir/eco.tcl
set_thread_count $threads

source $platform_dir/liberty_suppressions.tcl

# Slow and fast corners in one session. The corner being read is global, so that a block's
# macro_lib can pick that corner's view of a hardened macro. The fakerams serve both typical.
proc read_timing_views {} {
  global macros corner
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [cell_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach macro $macros {
      read_liberty -corner $corner [macro_lib $macro]
    }
  }
}

proc read_physical_views {} {
  global tech_lef macros
  read_lef $tech_lef
  foreach lef [cell_lefs] {
    read_lef $lef
  }
  foreach macro $macros {
    read_lef [macro_lef $macro]
  }
}

# stage databases and the session settings that they do not hold
proc load_stage {name {timing 1}} {
  global out sdc_file platform_dir block_dir dont_use_cells min_routing_layer max_routing_layer min_clock_layer
  if {$timing} {
    read_timing_views
  }
  read_db $out/$name.odb
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  if {$timing} {
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
    source $block_dir/clock.tcl
    set_dont_use $dont_use_cells
    set_dont_use [get_lib_cells *_ASAP7_75t_R]
  }
}

# Electrical repair skips nets that case analysis holds constant, while sign-off still limits
# their slew. A block lists such inputs with their held value, and they are released while
# repair_design buffers them.
proc repair_electrical {args} {
  global held_in_repair
  if {![info exists held_in_repair]} {
    set held_in_repair {}
  }
  foreach {port value} $held_in_repair {
    unset_case_analysis [get_ports $port]
  }
  repair_design {*}$args
  foreach {port value} $held_in_repair {
    set_case_analysis $value [get_ports $port]
  }
}

# new cells join the supply nets before each save
proc save_stage {name} {
  global out
  global_connect
  write_db $out/$name.odb
}

proc report_stage {name} {
  global out
  set report $out/reports/$name.rpt
  foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 3 -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 > $out/reports/$name.$corner.max.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 3 -digits 1 > $out/reports/$name.$corner.min.rpt
  }

  set cells 0
  set slvt 0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }

  set lines [list \
    [format "setup wns slow  %8.1f ps" [sta::worst_slack -scene slow -max]] \
    [format "setup tns slow  %8.1f ps" [sta::total_negative_slack -scene slow -max]] \
    [format "setup wns fast  %8.1f ps" [sta::worst_slack -scene fast -max]] \
    [format "hold wns fast   %8.1f ps" [sta::worst_slack -scene fast -min]] \
    [format "hold tns fast   %8.1f ps" [sta::total_negative_slack -scene fast -min]] \
    [format "hold wns slow   %8.1f ps" [sta::worst_slack -scene slow -min]] \
    [format "cells           %8d (taps and macros apart)" $cells] \
    [format "cell area       %8.1f um2" $cell_area] \
    [format "slvt cells      %8d (%.1f%%)" $slvt [expr {100.0 * $slvt / max($cells, 1)}]]]
  set channel [open $report w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  report_design_area
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# bits of a port, least significant first
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set pin [$bterm getName]
    if {$pin eq $name} {
      lappend bits [list 0 $pin]
    } elseif {[string first "$name\[" $pin] == 0} {
      lappend bits [list [string trim [string range $pin [string length $name] end] {[]}] $pin]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
