# macro clock pins leave the tree
# The tree builder puts macros on a tree of their own, which clocks them well apart from
# the registers that talk to them. Their pins are cut off here and hung on the register
# tree once it stands.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock] && ![get_property $pin is_register_clock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    # A macro behind its own clock gate moves with the gate, whose clock pin is taken instead.
    # The gate stands beside the macro's pin and is sized to drive it, since a small gate gave
    # the 25 fF pin 270 ps of slew.
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      set iterm [$gate findITerm CLK]
      if {[lsearch -exact $macro_clocks $iterm] >= 0} {
        continue
      }
      $gate swapMaster [[ord::get_db] findMaster $macro_gate_cell]
      lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found pin_x pin_y
      set micron [[ord::get_db_block] getDbUnitsPerMicron]
      $gate setLocation [expr {$pin_x - 2 * $micron - [[$gate getMaster] getWidth]}] $pin_y
      $gate setPlacementStatus PLACED
    }
    lappend macro_clocks $iterm
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

source flow/lib/gate_split.tcl

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_cluster_size -macro_clustering_max_diameter $cts_cluster_diameter \
  -repair_clock_nets

# buffer beside each clock pin
# The port then drives one input next to it rather than the wire to the tree's roots in
# the middle of the block, which keeps the pin's load small for the level above and the
# roots' edges sharp. The tree builder skips a net that already has a buffer, so this
# one comes after it.
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($micron)}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($micron)}]
    insert_buffer -buffer_cell $cts_pin_buffer -net [get_nets [[$bterm getNet] getName]] \
      -location [list $x $y] -buffer_name clkbuf_pin_[get_full_name $port] -net_name clknet_pin_[get_full_name $port]
  }
}

# macro clock pins back on the register tree
# Each pin gets a buffer of its own, twin to the register leaf buffer nearest to it, fed from
# macro_clock_lead levels above that leaf. The macro is then clocked that many stages ahead
# of the registers around it, which its 50 ps hold time at every input wants and which its
# wide setup slack allows. A twin is used because the pin's 25 fF would slow a leaf.
# Only leaves whose path to the pin passes through buffers alone qualify, since a macro hung
# below a clock gate would lose the cycles that the gate stops.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set upper $inst
  while {[string match clkbuf_* [$upper getName]] || [string match delaybuf_* [$upper getName]]} {
    set input_net [[$upper findITerm A] getNet]
    if {[llength [$input_net getBTerms]] || [$input_net getFirstOutput] eq "NULL"} {
      break
    }
    set upper [[$input_net getFirstOutput] getInst]
  }
  if {![llength [$input_net getBTerms]]} {
    continue
  }
  foreach load [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]]] {
    if {[get_property $load is_register_clock]} {
      lappend leaves $inst
      break
    }
  }
}
foreach iterm $macro_clocks {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [[$leaf findITerm A] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {$nearest eq ""} {
    error "no leaf buffer of the tree for $pin_name"
  }
  set branch [[$nearest findITerm A] getNet]
  for {set level 0} {$level < $macro_clock_lead} {incr level} {
    set driver [[$branch getFirstOutput] getInst]
    if {![string match clkbuf_* [$driver getName]]} {
      break
    }
    set branch [[$driver findITerm A] getNet]
  }
  set suffix [regsub -all {[^A-Za-z0-9]} $pin_name _]
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_macro_$suffix]
  set net [odb::dbNet_create $block clknet_macro_$suffix]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$x - 2 * $micron - [[$buffer getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
  puts [format "%s on %s, %d levels above %s (%.1f um away)" $pin_name [$branch getName] $level [$nearest getName] [microns $best]]
}
