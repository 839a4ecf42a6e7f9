# Edits of a routed database by the names of its cells, for a block's own ECO stage
# (flow/lib/route_eco_third.tcl). Every procedure stops the stage on a cell, pin or net that is
# not as the edit expects, so that an edit written for one database never lands on another.

# a cell of the database, of the given master if one is named
proc eco_inst {name {master ""}} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco edit: no cell $name"
  }
  if {$master ne "" && [[$inst getMaster] getName] ne $master} {
    error "eco edit: $name is a [[$inst getMaster] getName], not a $master"
  }
  return $inst
}

# the net on a pin of a cell
proc eco_net {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco edit: no net on $inst_name/$pin"
  }
  return [$iterm getNet]
}

# the timer's pin of a database pin; the database's escaped name serves as the pattern
proc eco_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [sta::sta_to_db_pin $pin] ne $iterm} {
    error "eco edit: the timer finds no single pin $name"
  }
  return $pin
}

# the input pins on a net, as the timer's objects, and its driver's cell
proc eco_loads {net} {
  if {[llength [$net getBTerms]]} {
    error "eco edit: net [$net getName] reaches a port"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [eco_pin $iterm]
    }
  }
  return $loads
}

proc eco_names {pins} {
  lmap pin $pins { get_full_name $pin }
}

proc eco_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]
    }
  }
  if {[llength $drivers] != 1} {
    error "eco edit: net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

# A cell of the database moves to a point in um, where detailed placement legalizes it, and the
# nets on its pins are routed again.
proc eco_move {inst_name point} {
  set inst [eco_inst $inst_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  # the ECO stage locks every placed cell, and a locked cell keeps its place
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round([lindex $point 0] * $dbu)}] [expr {round([lindex $point 1] * $dbu)}]
  puts [format "eco edit: %s moves from %.2f %.2f to %.2f %.2f um" $inst_name [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] {*}$point]
}

# the outline of a cell in um
proc eco_box {inst_name} {
  set box [[eco_inst $inst_name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}

# One buffer for the given load pins (the timer's objects), which share a net, at a point in
# um. It is made through the database as well, named prefix_buffer<n> on the net prefix_net<n>,
# and returns its name.
proc eco_buffer {load_pins cell point prefix} {
  set nets [lsort -unique [lmap pin $load_pins { get_full_name [get_nets -of_objects $pin] }]]
  if {[llength $nets] != 1} {
    error "eco edit: the pins [eco_names $load_pins] stand on [llength $nets] nets"
  }
  set db_block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "eco edit: no cell $cell in the libraries"
  }
  set number 1
  while {[$db_block findInst ${prefix}_buffer$number] ne "NULL" || [$db_block findNet ${prefix}_net$number] ne "NULL"} {
    incr number
  }
  set name ${prefix}_buffer$number
  set load_iterms [lmap pin $load_pins { sta::sta_to_db_pin $pin }]
  set old_net [[lindex $load_iterms 0] getNet]
  set inst [odb::dbInst_create $db_block $master $name]
  set dbu [$db_block getDbUnitsPerMicron]
  $inst setLocation [expr {round([lindex $point 0] * $dbu)}] [expr {round([lindex $point 1] * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $db_block ${prefix}_net$number]
  foreach iterm $load_iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $old_net
  [$inst findITerm Y] connect $net
  puts [format "eco edit: %s at %.2f %.2f um drives %d pins" $name {*}$point [llength $load_pins]]
  return $name
}

# A chain of buffers, named from its driver's side, comes out, and new buffers of the given
# cell stand at the given points (um), from the driver's side, in its place. Each buffer of the
# chain but the last must drive the next one alone; the first one's input net may have other
# loads, which stay on it.
proc eco_rebuffer_chain {chain cell points prefix} {
  set count [llength $chain]
  for {set i 0} {$i < $count} {incr i} {
    set name [lindex $chain $i]
    set master [[eco_inst $name] getMaster]
    if {![get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]} {
      error "eco edit: $name, a [$master getName], is no buffer"
    }
    if {$i < $count - 1} {
      set next [lindex $chain [expr {$i + 1}]]
      set loads [eco_names [eco_loads [eco_net $name Y]]]
      if {$loads ne [list $next/A]} {
        error "eco edit: $name drives $loads, not $next/A alone"
      }
    }
  }
  set loads [eco_loads [eco_net [lindex $chain end] Y]]
  set source_net [eco_net [lindex $chain 0] A]
  set source [eco_driver $source_net]
  # The cells come out through the database, not with remove_buffers: with the incremental global
  # route started, remove_buffers merges the nets' global routes and stopped on the top's routed
  # database (GRT-0703, no segment connects to the pin position), and without cells that it
  # finds it takes out every buffer of the design.
  set db_block [ord::get_db_block]
  set load_iterms [lmap pin $loads { sta::sta_to_db_pin $pin }]
  foreach iterm $load_iterms {
    $iterm disconnect
  }
  foreach name $chain {
    set inst [eco_inst $name]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  foreach iterm $load_iterms {
    $iterm connect $source_net
  }
  foreach name $chain {
    if {[$db_block findInst $name] ne "NULL"} {
      error "eco edit: $name is still in the database"
    }
  }
  set net [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]]
  if {[eco_driver $net] ne $source} {
    error "eco edit: the loads of the chain are not on $source's net once it is out"
  }
  puts "eco edit: removed the chain $chain between $source and [eco_names $loads]"
  set pins $loads
  foreach point [lreverse $points] {
    set buffer [eco_buffer $pins $cell $point $prefix]
    set pins [list [eco_pin [[eco_inst $buffer] findITerm A]]]
  }
}
