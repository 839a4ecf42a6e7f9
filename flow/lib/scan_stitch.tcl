# Chains are stitched by location once the flops are placed. Each chain takes the flops of the
# clocks that the block's scan_chains names for it, in a serpentine through horizontal bands,
# and a domain named by several chains is cut into equal runs. Chains through a hardened block
# (scan_block_chains) are already joined in the RTL and are only traced here.
set scan_block [ord::get_db_block]
set scan_failures {}

# cell kinds from Liberty
set scan_kind_memo {}
proc scan_cell_kind {master} {
  global scan_kind_memo
  set name [$master getName]
  if {[dict exists $scan_kind_memo $name]} {
    return [dict get $scan_kind_memo $name]
  }
  set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
  set kind logic
  set clock_pins {}
  if {$lib_cell eq ""} {
    set kind unknown
  } elseif {[get_property $lib_cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $lib_cell is_inverter]} {
    set kind inverter
  } else {
    set register_clock 0
    foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
      if {[get_property $lib_pin is_clock]} {
        lappend clock_pins [get_property $lib_pin name]
        if {[get_property $lib_pin is_register_clock]} {
          set register_clock 1
        }
      }
    }
    if {$register_clock || [$master isBlock]} {
      set kind sequential
    } elseif {[llength $clock_pins]} {
      set kind clock_gate
    }
  }
  dict set scan_kind_memo $name [list $kind $clock_pins]
  return [list $kind $clock_pins]
}

proc scan_input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no signal input"
}

proc scan_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no signal output"
}

proc scan_kind_of {inst} {
  return [lindex [scan_cell_kind [$inst getMaster]] 0]
}

# clock port behind a clock pin, through buffers and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  set start "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  while 1 {
    if {$net eq "NULL"} {
      error "clock pin $start is unconnected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock of $start has no driver at net [$net getName]"
    }
    set inst [$driver getInst]
    lassign [scan_cell_kind [$inst getMaster]] kind clock_pins
    switch $kind {
      buffer {
        set net [[scan_input_iterm $inst] getNet]
      }
      clock_gate {
        set net [[$inst findITerm [lindex $clock_pins 0]] getNet]
      }
      default {
        error "clock of $start passes through [$inst getName] ([[$inst getMaster] getName])"
      }
    }
  }
}

# net behind a chain of buffers, seen from a load
proc scan_net_behind_buffers {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [scan_kind_of [$driver getInst]] ne "buffer"} {
      break
    }
    set net [[scan_input_iterm [$driver getInst]] getNet]
  }
  return $net
}

# net ahead of a chain of buffers, seen from an input port
proc scan_net_ahead_of_buffers {net} {
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [scan_kind_of [[lindex $loads 0] getInst]] ne "buffer"} {
      return $net
    }
    set next [[scan_output_iterm [[lindex $loads 0] getInst]] getNet]
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
}

# Clock ports of the sequential cells in a net's fan-in cone. A flop whose D cone holds
# another clock is a crossing receiver, such as a synchronizer's first stage.
set scan_source_memo {}
proc scan_sources {net} {
  global scan_source_memo
  if {$net eq "NULL"} {
    return {}
  }
  if {[dict exists $scan_source_memo $net]} {
    return [dict get $scan_source_memo $net]
  }
  dict set scan_source_memo $net {}
  set sources {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    lassign [scan_cell_kind [$inst getMaster]] kind clock_pins
    if {$kind eq "sequential"} {
      set sources [list [scan_clock_root [$inst findITerm [lindex $clock_pins 0]]]]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sources {*}[scan_sources [$iterm getNet]]
        }
      }
      set sources [lsort -unique $sources]
    }
  }
  dict set scan_source_memo $net $sources
  return $sources
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Serpentine order. For n flops over a w by h box, b bands cost about w b + n h / 2b of wire,
# least at b = sqrt(n h / 2w); b is even, so the chain ends on the side where it starts.
proc scan_serpentine {insts start} {
  set points {}
  foreach inst $insts {
    lappend points [list $inst {*}[scan_center $inst]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - $x_min)}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - $y_min)}]
  set bands [expr {max(2, 2 * round(sqrt([llength $points] * $height / (2.0 * $width)) / 2))}]
  set band_height [expr {$height / $bands}]

  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set band [expr {min($bands - 1, int(($y - $y_min) / $band_height))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
  if {[scan_distance $start [scan_center [lindex $order end]]] < [scan_distance $start [scan_center [lindex $order 0]]]} {
    set order [lreverse $order]
  }
  return $order
}

# halves across the longer side until each part has at most size flops
proc scan_parts {insts size} {
  if {[llength $insts] <= $size} {
    return [list $insts]
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [scan_center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap inst $insts {list [lindex [scan_center $inst] $axis] $inst}]
  set ordered [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $ordered] / 2}]
  concat [scan_parts [lrange $ordered 0 [expr {$half - 1}]] $size] [scan_parts [lrange $ordered $half end] $size]
}

# Serpentine order of the clock branches' parts, each part's flops in a run of their own, where a
# block sets scan_branch_runs to the part's size. Flops behind one clock gate share a branch, and
# a chain that runs from branch to branch at every flop meets the skew between them at every
# flop: in the first gated lane 1,140 of 2,003 hold buffer chains ended at a scan input. Each
# branch is cut into parts of a leaf cluster, as the tree will cut it, so that the runs stay local.
proc scan_branch_order {insts start size} {
  set branches {}
  foreach inst $insts {
    dict lappend branches [[$inst findITerm CLK] getNet] $inst
  }
  if {[dict size $branches] < 2} {
    return [scan_serpentine $insts $start]
  }
  set leads {}
  foreach members [dict values $branches] {
    foreach part [scan_parts $members $size] {
      set x_total 0.0
      set y_total 0.0
      foreach inst $part {
        lassign [scan_center $inst] x y
        set x_total [expr {$x_total + $x}]
        set y_total [expr {$y_total + $y}]
      }
      set middle [list [expr {$x_total / [llength $part]}] [expr {$y_total / [llength $part]}]]
      set lead [lindex $part 0]
      foreach inst $part {
        if {[scan_distance [scan_center $inst] $middle] < [scan_distance [scan_center $lead] $middle]} {
          set lead $inst
        }
      }
      dict set leads $lead $part
    }
  }
  set order {}
  set here $start
  foreach lead [scan_serpentine [dict keys $leads] $start] {
    set run [scan_serpentine [dict get $leads $lead] $here]
    lappend order {*}$run
    set here [scan_center [lindex $run end]]
  }
  return $order
}

# scan flops by clock
set scan_flops_by_clock {}
set scan_flop_count 0
foreach inst [$scan_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend scan_flops_by_clock [scan_clock_root [$inst findITerm CLK]] $inst
    incr scan_flop_count
  }
}

# chains per clock, and the ports that the chains declare
set scan_chains_of_clock {}
set scan_ports {}
foreach chain $scan_chains {
  lassign $chain scan_in scan_out
  foreach clock [lrange $chain 2 end] {
    dict lappend scan_chains_of_clock $clock $scan_in
  }
  lappend scan_ports $scan_in $scan_out
}
set scan_block_chain_list {}
if {[info exists scan_block_chains]} {
  set scan_block_chain_list $scan_block_chains
}
foreach chain $scan_block_chain_list {
  lappend scan_ports {*}[lrange $chain 0 1]
}
if {[llength [lsort -unique $scan_ports]] != [llength $scan_ports]} {
  lappend scan_failures "a scan port is declared twice: $scan_ports"
}
foreach name [concat [ports_matching scan_in*] [ports_matching scan_out*]] {
  if {$name ni $scan_ports} {
    lappend scan_failures "port $name is in no declared chain"
  }
}
foreach clock [dict keys $scan_flops_by_clock] {
  if {![dict exists $scan_chains_of_clock $clock]} {
    lappend scan_failures "[llength [dict get $scan_flops_by_clock $clock]] scan flops on $clock are in no chain"
  }
}

# Flops above the lowest hardened block's bottom edge (the top's channels and north margin)
# are clocked from branches of their own, so where a block sets scan_split_above_blocks they
# form a run of their own at the end of their clock's chain, behind a lockup latch.
set scan_split_y ""
if {[info exists scan_split_above_blocks] && $scan_split_above_blocks} {
  foreach inst [$scan_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set bottom [[$inst getBBox] yMin]
      if {$scan_split_y eq "" || $bottom < $scan_split_y} {
        set scan_split_y $bottom
      }
    }
  }
}
set scan_upper_runs {}
if {$scan_split_y ne ""} {
  foreach clock [dict keys $scan_flops_by_clock] {
    set lower {}
    set upper {}
    foreach inst [dict get $scan_flops_by_clock $clock] {
      if {[lindex [scan_center $inst] 1] > $scan_split_y} {
        lappend upper $inst
      } else {
        lappend lower $inst
      }
    }
    if {[llength $upper] && [llength $lower] && [llength [dict get $scan_chains_of_clock $clock]] == 1} {
      dict set scan_flops_by_clock $clock $lower
      dict set scan_upper_runs $clock $upper
    }
  }
}

# each clock's flops in order, cut into one run for each chain that names the clock
set scan_runs {}
dict for {clock chain_names} $scan_chains_of_clock {
  if {![dict exists $scan_flops_by_clock $clock]} {
    lappend scan_failures "no scan flop is clocked by $clock"
    continue
  }
  set flops [dict get $scan_flops_by_clock $clock]
  set start [scan_port_center [lindex $chain_names 0]]
  if {[info exists scan_branch_runs] && $scan_branch_runs} {
    set order [scan_branch_order $flops $start $scan_branch_runs]
  } else {
    set order [scan_serpentine $flops $start]
  }
  if {[dict exists $scan_upper_runs $clock]} {
    set upper [dict get $scan_upper_runs $clock]
    set upper_order [scan_serpentine $upper [scan_center [lindex $order end]]]
    dict set scan_runs [lindex $chain_names 0] "$clock upper" $upper_order
    set chain_index [lsearch -exact -index 0 $scan_chains [lindex $chain_names 0]]
    lset scan_chains $chain_index [concat [lindex $scan_chains $chain_index] [list "$clock upper"]]
    puts "scan: [llength $upper] $clock flops above the blocks form a run of their own"
  }
  set runs [llength $chain_names]
  set run_length [expr {int(ceil(double([llength $order]) / $runs))}]
  foreach scan_in $chain_names {
    dict set scan_runs $scan_in $clock [lrange $order 0 [expr {$run_length - 1}]]
    set order [lrange $order $run_length end]
  }
}

# scan enable
set scan_enable_port_net [[$scan_block findBTerm $scan_enable] getNet]
set scan_enable_net [scan_net_ahead_of_buffers $scan_enable_port_net]
set gates 0
foreach inst [$scan_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] connect $scan_enable_net
  } elseif {[scan_kind_of $inst] eq "clock_gate"} {
    set test_pin [$inst findITerm SE]
    if {$test_pin eq "NULL"} {
      lappend scan_failures "clock gate [$inst getName] has no SE pin"
      continue
    }
    $test_pin disconnect
    $test_pin connect $scan_enable_net
    incr gates
  }
}

# The enable is held constant in both modes, so timing repair never buffers it. Its loads are
# cut into runs along a serpentine, each run behind a buffer at its centre, level by level,
# until the port drives one buffer.
set scan_enable_fanout 20
set scan_enable_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_[lindex $flavors 0]]
set loads {}
foreach iterm [$scan_enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    dict set loads [$iterm getInst] $iterm
  }
}
set scan_enable_buffers 0
while {[dict size $loads] > 1} {
  set order [scan_serpentine [dict keys $loads] [scan_port_center $scan_enable]]
  set next_loads {}
  for {set first 0} {$first < [llength $order]} {incr first $scan_enable_fanout} {
    set run [lrange $order $first [expr {$first + $scan_enable_fanout - 1}]]
    set buffer [odb::dbInst_create $scan_block $scan_enable_master "scan_enable_buffer_$scan_enable_buffers"]
    set net [odb::dbNet_create $scan_block "scan_enable_$scan_enable_buffers"]
    set x 0
    set y 0
    foreach inst $run {
      set iterm [dict get $loads $inst]
      $iterm disconnect
      $iterm connect $net
      lassign [scan_center $inst] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    [scan_output_iterm $buffer] connect $net
    set input [scan_input_iterm $buffer]
    $input connect $scan_enable_net
    $buffer setLocation [expr {$x / [llength $run]}] [expr {$y / [llength $run]}]
    $buffer setPlacementStatus PLACED
    dict set next_loads $buffer $input
    incr scan_enable_buffers
  }
  set loads $next_loads
}

# stitch
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_[lindex $flavors 0]]
set report [open $out/reports/scan_chains.rpt w]
puts $report [format "%-12s %-12s %-24s %7s %8s %10s" scan_in scan_out clocks flops lockups wire_um]
set scan_total 0
set lockups 0
foreach chain $scan_chains {
  lassign $chain scan_in scan_out
  set clocks [lrange $chain 2 end]
  set flops {}
  set boundaries {}
  foreach clock $clocks {
    if {![dict exists $scan_runs $scan_in $clock]} {
      continue
    }
    if {[llength $flops]} {
      lappend boundaries [llength $flops]
    }
    lappend flops {*}[dict get $scan_runs $scan_in $clock]
  }
  if {![llength $flops]} {
    lappend scan_failures "chain $scan_in has no flops"
    continue
  }

  # the chain ends on a flop that no other clock feeds
  set last_clock [scan_clock_root [[lindex $flops end] findITerm CLK]]
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    set candidate [lindex $flops $index]
    if {[scan_clock_root [$candidate findITerm CLK]] ne $last_clock} {
      set index -1
      break
    }
    set others [lsearch -all -inline -not -exact [scan_sources [[$candidate findITerm D] getNet]] $last_clock]
    if {![llength $others]} {
      break
    }
  }
  if {$index < 0} {
    lappend scan_failures "chain $scan_in has no flop to end on outside a crossing"
    continue
  }
  set flops [concat [lreplace $flops $index $index] [list $candidate]]

  set previous_net [scan_net_ahead_of_buffers [[$scan_block findBTerm $scan_in] getNet]]
  set previous_point [scan_port_center $scan_in]
  set previous_inst {}
  set chain_lockups 0
  set wire 0
  set position 0
  foreach inst $flops {
    if {$position in $boundaries} {
      set clock_net [[$previous_inst findITerm CLK] getNet]
      set latch [odb::dbInst_create $scan_block $lockup_master "scan_lockup_${scan_total}_$position"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect $clock_net
      set previous_net [odb::dbNet_create $scan_block "scan_lockup_${scan_total}_${position}_q"]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      incr chain_lockups
    }
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous_net
    set point [scan_center $inst]
    set wire [expr {$wire + [scan_distance $previous_point $point]}]

    set output [$inst findITerm QN]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $scan_block "scan_[$inst getName]_qn"]
      $output connect $previous_net
    }
    set previous_point $point
    set previous_inst $inst
    incr position
  }

  # The scan-out port is driven low in the RTL, through buffers from a tie cell. The last of
  # those buffers takes the chain instead, or a new buffer where there is none.
  set port [$scan_block findBTerm $scan_out]
  set net [$port getNet]
  set port_buffer {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [scan_kind_of [$driver getInst]] ne "buffer"} {
      break
    }
    set port_buffer [$driver getInst]
    set net [[scan_input_iterm $port_buffer] getNet]
  }
  if {$port_buffer eq ""} {
    set port_buffer [odb::dbInst_create $scan_block [[ord::get_db] findMaster [lindex $pass_buffer 0]] "scan_out_buffer_$scan_total"]
    set port_net [odb::dbNet_create $scan_block "scan_out_buffer_${scan_total}_y"]
    $port disconnect
    $port connect $port_net
    [$port_buffer findITerm [lindex $pass_buffer 2]] connect $port_net
    $port_buffer setLocation {*}[$previous_inst getLocation]
    $port_buffer setPlacementStatus PLACED
  }
  set buffer_input [scan_input_iterm $port_buffer]
  $buffer_input disconnect
  $buffer_input connect $previous_net
  set wire [expr {$wire + [scan_distance $previous_point [scan_port_center $scan_out]]}]

  puts $report [format "%-12s %-12s %-24s %7d %8d %10.1f" $scan_in $scan_out [join $clocks ,] [llength $flops] \
    $chain_lockups [microns $wire]]
  incr scan_total [llength $flops]
  incr lockups $chain_lockups
}

# chains through hardened blocks
foreach chain $scan_block_chain_list {
  lassign $chain scan_in scan_out block_in block_out
  set in_net [scan_net_ahead_of_buffers [[$scan_block findBTerm $scan_in] getNet]]
  set block_in_iterm [$scan_block findITerm $block_in]
  set block_out_iterm [$scan_block findITerm $block_out]
  if {$block_in_iterm eq "NULL" || $block_out_iterm eq "NULL"} {
    lappend scan_failures "chain $scan_in: no pin $block_in or $block_out"
    continue
  }
  if {[$block_in_iterm getNet] ne $in_net} {
    lappend scan_failures "chain $scan_in does not reach $block_in"
  }
  if {[scan_net_behind_buffers [[$scan_block findBTerm $scan_out] getNet]] ne [$block_out_iterm getNet]} {
    lappend scan_failures "chain $scan_out is not driven by $block_out"
  }
  puts $report [format "%-12s %-12s %-24s %7s %8s %10s" $scan_in $scan_out [lindex [split $block_in /] 0] block - -]
}

# tie cells left without loads
set removed_ties 0
foreach inst [$scan_block getInsts] {
  set has_input 0
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set has_input 1
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$has_input || $output eq "" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed_ties
  }
}

# every scan flop is in one chain, with its enable on scan_en, and so is every clock gate
if {$scan_total != $scan_flop_count} {
  lappend scan_failures "chains hold $scan_total flops of $scan_flop_count"
}
foreach inst [$scan_block getInsts] {
  set kind [scan_kind_of $inst]
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    if {[scan_net_behind_buffers [[$inst findITerm SE] getNet]] ne $scan_enable_port_net || [[$inst findITerm SI] getNet] eq "NULL"} {
      lappend scan_failures "scan flop [$inst getName] is not stitched"
    }
  } elseif {$kind eq "clock_gate" && [scan_net_behind_buffers [[$inst findITerm SE] getNet]] ne $scan_enable_port_net} {
    lappend scan_failures "clock gate [$inst getName] has SE off $scan_enable"
  } elseif {$kind eq "sequential" && ![[$inst getMaster] isBlock] && ![string match DLL* $name]} {
    puts $report "unscanned [$inst getName] ($name)"
  }
}

puts $report "scan flops $scan_flop_count, clock gates $gates, lockup latches $lockups, enable buffers $scan_enable_buffers, tie cells removed $removed_ties"
foreach failure $scan_failures {
  puts $report "FAIL $failure"
}
close $report
puts "scan stitch: [llength $scan_chains] chains, $scan_flop_count flops, $gates clock gates, $lockups lockup latches"
if {[llength $scan_failures]} {
  error "scan stitch: [join $scan_failures {; }]"
}
