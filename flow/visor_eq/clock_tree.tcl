set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc clock_buffer {name master input_net x y {net ""}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  if {$net eq ""} {
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
  return $net
}

proc bbox_um {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

# lane clock pins leave dsp_clk
# The trunk below drives them. The tree builder then sees only the top's own registers.
set numbered {}
foreach lane [instances_of eq_lane] {
  if {![regexp {u_lane(\d+)$} [$lane getName] -> number]} {
    error "no lane number in [$lane getName]"
  }
  lappend numbered [list $number $lane]
}
set lanes [lmap pair [lsort -integer -index 0 $numbered] {lindex $pair 1}]
if {[llength $lanes] != 8} {
  error "expected 8 eq_lane instances, found [llength $lanes]"
}
foreach lane $lanes {
  [$lane findITerm dsp_clk] disconnect
}

# the strip ends below the south row of lanes
set strip_top [lindex [bbox_um [lindex $lanes 1]] 1]

# clock gates cloned by column
# The RX FIFO's output register and the FIFO storage words each sit behind one clock gate,
# whose registers stand under every column of the strip: the RX output register's gate
# spanned 469 um and took eight levels of tree, and the tree builder then delayed every other
# register of dsp_clk to match it. A gate whose registers stand under several columns gets a
# clone for each further column, beside that column's registers, with the same inputs.
# Registers above the strip get a clone of their own too, which then hangs on the column's drop
# with the other registers above the strip. Left on the strip's gate, three column answer
# registers in the row channel were reached round the south lane, 230 um of M4 that took
# 136 ps at global route, and they failed hold by 67 ps.
set column_centers [lmap column {0 1 2 3} {
  lassign [bbox_um [lindex $lanes [expr {2 * $column}]]] x1 y1 x2
  expr {($x1 + $x2) / 2}
}]
proc nearest_column {x centers} {
  set best 0
  for {set column 1} {$column < [llength $centers]} {incr column} {
    if {abs($x - [lindex $centers $column]) < abs($x - [lindex $centers $best])} {
      set best $column
    }
  }
  return $best
}
source flow/lib/gate_clone.tcl
set cloned 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  foreach load [$gated getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    lassign [$load getAvgXY] found x y
    set column [nearest_column [microns $x] $column_centers]
    if {[microns $y] > $strip_top} {
      set column ${column}_above
    }
    dict lappend groups $column $load
  }
  if {[dict size $groups] < 2} {
    continue
  }
  # the gate itself keeps the largest group on its own side of the strip's edge
  lassign [$gate getLocation] gate_x gate_y
  set own [expr {[microns $gate_y] > $strip_top ? {*_above} : {[0-9]}}]
  if {![llength [dict filter $groups key $own]]} {
    set own *
  }
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
    [concat {*}[dict map {column loads} [dict filter $groups key $own] {llength $loads}]]] 0]
  foreach column [dict keys $groups] {
    set loads [dict get $groups $column]
    if {$column eq $largest} {
      continue
    }
    clone_gate $gate $loads [$gate getName]_column$column
    incr cloned
  }
}
puts "clock gate clones: $cloned"
detailed_placement

# registers above the strip leave dsp_clk too
# The transmit entry registers stand beside the pcs_ pins, a lane row away from the strip, and
# the placer puts a few status registers in the channels beside the lanes that they sample. A
# branch of the strip's tree would cross the lanes to reach them, so they hang on the trunk's
# column drops instead, below.
set north_sinks {}
foreach iterm [[[$block findBTerm dsp_clk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {[microns $y] > $strip_top} {
    lappend north_sinks $iterm
    $iterm disconnect
  }
}
puts "clock pins above the strip taken off the tree: [llength $north_sinks]"

# transmit port registers in the strip
# The ready and transfer registers of each port take pcs_tx_valid, and the placer leaves them in
# the strip beside the credit count, whose logic they share. A symbol or mark register can land
# there too: port 1's transfer_mark came 42.6 ps after the mean of the top's port registers at SS
# on the strip's tree, at global route of the run that followed 0020519. On the strip's tree the ready
# register's clock came 87.5 ps after the port registers' mean at sign-off, against 58.8 ps,
# while the port's other input registers hang on the drops. These hang on the nearest drop as
# well, through a branch of their own. Fixed beside the pins instead, they left the credit
# count's last gates in the strip, and pcs_tx_valid ran down to them and back (-223.9 ps of
# setup at global route).
set strip_port_sinks {}
foreach iterm [[[$block findBTerm dsp_clk] getNet] getITerms] {
  set name [string map {\\ {}} [[$iterm getInst] getName]]
  if {[regexp {^g_tx\[\d+\]\.u_tx_credit\.(tx_ready|transfer|transfer_mark|transfer_sym\[\d+\])\$} $name]} {
    lappend strip_port_sinks $iterm
    $iterm disconnect
  }
}
puts "transmit port registers in the strip taken off the tree: [llength $strip_port_sinks]"

# leaf buffers behind the clock gates above the strip
# The tree builder does not see these gates, since they left dsp_clk. One gate of 33 column answer
# registers in the west margin drove them over 40 um on its own output and reached 0.41 ns of slew
# at its registers against 0.32 ns. Each such gate drives runs of at most a leaf cluster's
# registers, along their longer side, through a leaf buffer beside each run.
set gate_leaves 0
foreach iterm $north_sinks {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set loads [lsearch -all -inline -not -exact [$gated getITerms] [$gate findITerm GCLK]]
  set xs [lmap load $loads {lindex [$load getAvgXY] 1}]
  set ys [lmap load $loads {lindex [$load getAvgXY] 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set ordered [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}
  }} $axis] $loads]
  set runs [expr {([llength $ordered] + $cts_cluster_size - 1) / $cts_cluster_size}]
  set size [expr {([llength $ordered] + $runs - 1) / $runs}]
  for {set run 0} {$run < $runs} {incr run} {
    set members [lrange $ordered [expr {$run * $size}] [expr {($run + 1) * $size - 1}]]
    set x_total 0
    set y_total 0
    foreach load $members {
      lassign [$load getAvgXY] found x y
      incr x_total $x
      incr y_total $y
    }
    set leaf_net [clock_buffer gate_[$gate getName]_$run $cts_pin_buffer $gated \
      [microns [expr {$x_total / [llength $members]}]] [microns [expr {$y_total / [llength $members]}]]]
    foreach load $members {
      $load disconnect
      $load connect $leaf_net
    }
    incr gate_leaves
  }
}
puts "leaf buffers behind the clock gates above the strip: $gate_leaves"

# a sink's late arrival at SS, or for a clock gate the mean over the registers behind it
proc sink_arrival {iterm} {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  }
  set total 0.0
  set count 0
  foreach leaf [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$leaf isOutputSignal]} {
      continue
    }
    foreach register [[[[$leaf getInst] findITerm Y] getNet] getITerms] {
      if {[$register isOutputSignal]} {
        continue
      }
      set pin [get_pins [[$register getInst] getName]/[[$register getMTerm] getName]]
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  if {!$count} {
    error "clock gate [$inst getName] above the strip has no registers behind its leaf buffers"
  }
  return [expr {$total / $count}]
}

source flow/lib/gate_split.tcl

# trees of the top's own registers, for every clock
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_cluster_size -macro_clustering_max_diameter $cts_cluster_diameter \
  -repair_clock_nets {*}$cts_extra

# leaf buffers beside the keep-out
# The tree's branch points can fall inside the pll keep-out, and legalizing then leaves a leaf
# buffer on the far side of it from its registers. Such a leaf ran 131 um round the keep-out on
# M2 and M3, since global routing gives leaf nets the signal layers, and reached 145 ps of slew
# at TT. The buffer and its dummy loads move to the centroid of its registers, so that the
# way round runs on the clock layers of the net above. A buffer that drives buffers stays.
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    set reach [expr {round(3.0 * $micron)}]
    lappend keepouts [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
}
proc inside_any {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 1
    }
  }
  return 0
}
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set dummies {}
  set x_total 0
  set y_total 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
      continue
    }
    if {[[$iterm getMTerm] getName] eq "A"} {
      set count 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    incr x_total $x
    incr y_total $y
    incr count
  }
  if {!$count} {
    continue
  }
  set x [expr {$x_total / $count}]
  set y [expr {$y_total / $count}]
  set buffer [$driver getInst]
  lassign [$buffer getLocation] buffer_x buffer_y
  if {![inside_any $keepouts [expr {min($x, $buffer_x)}] [expr {min($y, $buffer_y)}] \
          [expr {max($x, $buffer_x)}] [expr {max($y, $buffer_y)}]]} {
    continue
  }
  if {[inside_any $keepouts $x $y $x $y]} {
    puts "leaf [$net getName]: its loads' centroid lies at the keep-out, left in place"
    continue
  }
  foreach inst [concat [list $buffer] $dummies] {
    $inst setLocation $x $y
  }
  puts [format "leaf %s: buffer moved %.1f um to its loads" [$net getName] \
    [microns [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]]]
  incr moved
}
puts "leaf buffers moved off the keep-out: $moved"

# nets on both sides of the keep-out
# A tree buffer beside the keep-out can drive loads on both sides of it. One afe_rx_clk leaf west
# of it drove six RX FIFO clock gates east of it round the keep-out's top, 63.6 fF, and those
# gates came 100 ps after the tree's mean at FF (port skew 70.6 ps against 62.5 ps). The loads
# on the far side from the buffer, below the keep-out's top, move to a copy of the buffer at
# their centroid, fed from the same net, so that no load gains a stage. The copies are made in
# one pass, so the nets above them are left as the tree builder made them.
set far_copies 0
set far_splits {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set crossing {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set buffer [$driver getInst]
    lassign [$buffer getLocation] buffer_x buffer_y
    set west {}
    set east {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$y >= [$box yMax]} {
        continue
      }
      if {$x < [$box xMin]} {
        lappend west $iterm
      } elseif {$x > [$box xMax]} {
        lappend east $iterm
      }
    }
    if {[llength $west] && [llength $east]} {
      lappend crossing [list $buffer [expr {2 * $buffer_x < [$box xMin] + [$box xMax] ? $east : $west}]]
    }
  }
  foreach entry $crossing {
    lassign $entry buffer far
    set x_total 0
    set y_total 0
    foreach iterm $far {
      lassign [$iterm getAvgXY] found x y
      incr x_total $x
      incr y_total $y
    }
    set name [$buffer getName]_far
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    set copy_net [odb::dbNet_create $block clknet_$name]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {$x_total / [llength $far]}] [expr {$y_total / [llength $far]}]
    $copy setPlacementStatus PLACED
    puts "[$buffer getName] across the keep-out: [llength $far] loads move to $name"
    lappend far_splits [list $buffer $copy]
    incr far_copies
  }
}
puts "buffer copies beyond the keep-out: $far_copies"

# The tree builder balanced the far loads with the wire round the keep-out, so their copy now
# comes early: the RX FIFO gates east of the keep-out came 62 ps before the port registers' mean
# at SS, at global route. Delay buffers join each copy's input until its loads' mean late arrival
# at SS is within half a buffer's delay of the loads that stayed, or a copy 12 ps early or less
# keeps none.
proc load_arrival {net} {
  set total 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    set late [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {$late ne ""} {
      set total [expr {$total + $late}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}
set_propagated_clock [all_clocks]
foreach split $far_splits {
  lassign $split buffer copy
  set far_previous ""
  for {set delay 0} {$delay <= $cts_chain_max} {incr delay} {
    estimate_parasitics -placement
    set near [load_arrival [[$buffer findITerm Y] getNet]]
    set far [load_arrival [[$copy findITerm Y] getNet]]
    if {$near eq "" || $far eq ""} {
      break
    }
    puts [format "%s: loads %.1f ps against %.1f ps at SS with %d delay buffers" [$copy getName] $far $near $delay]
    set difference [expr {$near - $far}]
    if {$difference < 0 || ($far_previous eq "" && $difference < 12.0)
        || ($far_previous ne "" && $difference < ($far_previous - $difference) / 2)} {
      break
    }
    set far_previous $difference
    lassign [$copy getLocation] x y
    set input [[$copy findITerm A] getNet]
    [$copy findITerm A] disconnect
    [$copy findITerm A] connect [clock_buffer [string map {clkbuf_ {}} [$copy getName]]_delay_$delay $cts_delay_buffer $input [microns $x] [microns $y]]
  }
}

# wide leaves
# The tree builder leaves some leaf nets long and thin: port registers along the die's edge and
# the gated trees of the TX FIFOs, up to 145 um across. Such a leaf reached 160 ps of slew at
# global route. Its registers are split in halves across their longer side until each part spans
# at most leaf_span um, and every part but the one nearest the buffer gets a copy of the buffer,
# fed from the same net, so that no register gains a stage. A buffer that stands more than half
# that span from its own part moves to it, since the net above it runs on the clock layers. A
# buffer with a single register moves so too: a wire repeater that the tree builder put near the
# root drove data_mode[0] alone over a long wire, 186 ps of slew at TT at global route.
set leaf_span 30.0
proc split_loads {loads span} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
  set height [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {max($width, $height) <= $span || [llength $loads] < 2} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set ordered [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}
  }} $axis] $loads]
  set half [expr {[llength $ordered] / 2}]
  concat [split_loads [lrange $ordered 0 [expr {$half - 1}]] $span] [split_loads [lrange $ordered $half end] $span]
}
set copies 0
set moved_to_part 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "A" || [[[$iterm getInst] getMaster] isBlock]} {
      set loads {}
      break
    }
    lappend loads $iterm
  }
  if {![llength $loads]} {
    continue
  }
  set parts [split_loads $loads $leaf_span]
  set buffer [$driver getInst]
  lassign [$buffer getLocation] buffer_x buffer_y
  set nearest ""
  set parts_at {}
  foreach part $parts {
    set x_total 0
    set y_total 0
    foreach iterm $part {
      lassign [$iterm getAvgXY] found x y
      incr x_total $x
      incr y_total $y
    }
    set x [expr {$x_total / [llength $part]}]
    set y [expr {$y_total / [llength $part]}]
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set kept [llength $parts_at]
    }
    lappend parts_at [list $part $x $y]
  }
  set input_net [[$buffer findITerm A] getNet]
  set index 0
  foreach entry $parts_at {
    lassign $entry part x y
    if {$index == $kept && $nearest > round($leaf_span / 2 * $micron)} {
      $buffer setLocation $x $y
      foreach iterm [$net getITerms] {
        if {[string match clkload* [[$iterm getInst] getName]]} {
          [$iterm getInst] setLocation $x $y
        }
      }
      incr moved_to_part
    }
    if {$index != $kept} {
      set name [$buffer getName]_part$index
      set copy [odb::dbInst_create $block [$buffer getMaster] $name]
      [$copy findITerm A] connect $input_net
      set copy_net [odb::dbNet_create $block clknet_$name]
      $copy_net setSigType CLOCK
      [$copy findITerm Y] connect $copy_net
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr index
  }
}
puts "wide leaves: $copies buffer copies, $moved_to_part buffers moved to their registers"

# registers on branch nets
# The tree builder can hang a register straight on a net that also drives tree buffers, and a
# register far from that net's buffer then takes a long wire of the branch alone: data_mode[0]
# reached 186 ps of slew at TT at global route behind a wire repeater that timing repair put on
# that wire. Such a register, more than half a leaf span from the buffer, gets a leaf buffer of
# its own beside it, fed from the same net. A BUFx4 drives the one pin, as a light leaf does: as
# BUFx12s, the 68 such leaves of 5c66266 drew 0.463 mW of the top's 6.575 mW.
set branch_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set buffers 0
  set far {}
  lassign [[$driver getInst] getLocation] buffer_x buffer_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "A"} {
      incr buffers
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $buffer_x) + abs($y - $buffer_y) > round($leaf_span / 2 * $micron)} {
      lappend far $iterm
    }
  }
  if {!$buffers} {
    continue
  }
  foreach iterm $far {
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    $iterm connect [clock_buffer branch_leaf_$branch_leaves $cts_light_buffer $net [microns $x] [microns $y]]
    incr branch_leaves
  }
}
puts "leaf buffers for registers on branch nets: $branch_leaves"

# light tree buffers
# The tree builder gives every stage a BUFx12, the buffer that its trunk levels need. Below each
# clock gate it also puts a root buffer between the gate and its one to three leaves, and the
# wide-leaf split above leaves many leaves with a few registers. A BUFx12 draws about three times
# a BUFx4's internal energy a cycle (2.9 against 1.0 fJ at TT in the kit's Liberty) and more than
# twice its input capacitance. At the tree stage, on the timer's default activity at SS, the 263
# gate roots held 0.19 mW and the 530 leaves of at most eight registers 0.61 mW of the 2.64 mW of
# clock power. Both kinds drive a light load, so they become BUFx4; the strip's balance below and
# the tree stage's repair then read the new delays. With leaves of up to twelve registers the
# worst register clock slew at SS rose from 41 to 58 ps (limit 60 ps at TT), and the bound is ten.
set light_leaves 0
set light_roots 0
set light_master [[ord::get_db] findMaster $cts_light_buffer]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] ne $cts_buffers} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set registers 0
  set buffers 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match clkbuf_* [$load getName]] && [[$iterm getMTerm] getName] eq "A"} {
      incr buffers
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$load getMaster] getName]]} {
      incr registers
    } else {
      incr others
    }
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set gate_root [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
  if {!$others && !$buffers && $registers && $registers <= $cts_light_leaf_max} {
    $inst swapMaster $light_master
    incr light_leaves
  } elseif {!$others && !$registers && $buffers && $gate_root} {
    $inst swapMaster $light_master
    incr light_roots
  }
}
puts "light tree buffers: $light_leaves leaves of at most $cts_light_leaf_max registers, $light_roots clock gate roots"

# The tree builder balances its branches with chains of BUFx12 delay buffers, 49 of them in
# 5c66266 (0.38 mW). A link that drives one pin becomes a BUFx4. Each is some 5 ps slower at SS,
# which moves the afe_rx_clk chain to the reset synchronizers of the RX FIFO clear, 54 ps early
# on the words at global route, level with them (global routes of 5c66266, BUFx4 in place).
set light_links 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]] || [[$inst getMaster] getName] ne $cts_buffers} {
    continue
  }
  if {[llength [[[$inst findITerm Y] getNet] getITerms]] == 2} {
    $inst swapMaster $light_master
    incr light_links
  }
}
puts "light delay chain links: $light_links"

# the balance of the copies beyond the keep-out left placement parasitics, which insert_buffer
# below must find current
estimate_parasitics -placement

# buffer beside each clock pin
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

# strip branch
# The strip's tree moves behind a chain of buffers, fed from the pin buffer down the west margin
# and along the top of the strip to the tree's root.
set pin_loads [[[$block findBTerm dsp_clk] getNet] getITerms]
if {[llength $pin_loads] != 1} {
  error "dsp_clk should drive its pin buffer alone, not [llength $pin_loads] pins"
}
set pin_buffer [[lindex $pin_loads 0] getInst]
set pin_net [[$pin_buffer findITerm Y] getNet]
set strip_roots {}
foreach iterm [$pin_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend strip_roots $iterm
  }
}
if {![llength $strip_roots]} {
  error "no tree of the top's own dsp_clk registers"
}
set strip_net [odb::dbNet_create $block clknet_strip]
$strip_net setSigType CLOCK
foreach iterm $strip_roots {
  $iterm disconnect
  $iterm connect $strip_net
}
lassign [[lindex $strip_roots 0] getAvgXY] found root_x root_y
lassign [$pin_buffer getLocation] pin_x pin_y
set south_row_y [lindex [bbox_um [lindex $lanes 1]] 1]
set chain_path [list [microns $pin_x] [microns $pin_y] [microns $pin_x] [expr {$south_row_y - 2.0}] \
  [microns $root_x] [expr {$south_row_y - 2.0}] [microns $root_x] [microns $root_y]]
clock_buffer strip_chain_0 $cts_strip_buffer $pin_net [microns $root_x] [microns $root_y] $strip_net
set strip_chain [list [$block findInst clkbuf_strip_chain_0]]

# chain buffers stand evenly along their path, the first next to the pin buffer
proc spread_chain {chain path} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths {}
  set total 0.0
  foreach {x1 y1} [lrange $path 0 end-2] {x2 y2} [lrange $path 2 end] {
    if {$x2 eq ""} {
      break
    }
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  set count [llength $chain]
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {$total * ($index + 1) / ($count + 1)}]
    set segment 0
    while {$distance > [lindex $lengths $segment] && $segment < [llength $lengths] - 1} {
      set distance [expr {$distance - [lindex $lengths $segment]}]
      incr segment
    }
    lassign [lrange $path [expr {2 * $segment}] [expr {2 * $segment + 3}]] x1 y1 x2 y2
    set fraction [expr {[lindex $lengths $segment] > 0 ? min(1.0, $distance / [lindex $lengths $segment]) : 0.0}]
    set x [expr {$x1 + ($x2 - $x1) * $fraction}]
    set y [expr {$y1 + ($y2 - $y1) * $fraction}]
    [lindex $chain $index] setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  }
}

# trunk in the row channel
# Column c holds lane 2c (north) and lane 2c+1 (south). Each column's drop stands in the channel
# west of it, level with the middle of the row channel, so that its wires to the north and the
# south lane's clock pins are of equal length. The trunk splits twice, at equal lengths, from the
# middle of the drops.
set drops {}
for {set column 0} {$column < 4} {incr column} {
  lassign [bbox_um [lindex $lanes [expr {2 * $column}]]] north_x1 north_y1
  lassign [bbox_um [lindex $lanes [expr {2 * $column + 1}]]] south_x1 south_y1 south_x2 south_y2
  if {$column == 0} {
    set west_edge [microns [$core xMin]]
  } else {
    set west_edge [lindex [bbox_um [lindex $lanes [expr {2 * $column - 2}]]] 2]
  }
  lappend drops [expr {($west_edge + $north_x1) / 2}]
  set channel_y [expr {($south_y2 + $north_y1) / 2}]
}
set west_split [expr {([lindex $drops 0] + [lindex $drops 1]) / 2}]
set east_split [expr {([lindex $drops 2] + [lindex $drops 3]) / 2}]
set middle [expr {($west_split + $east_split) / 2}]

# Every lane's clock passes about 470 um of trunk, since the pin is at the west edge and the
# drops are matched. Its first design, six BUFx12 stages, took 349 ps at SS, and every path
# between the strip and the lanes paid OCV on it. The trunk now has four stronger stages. A
# double-width rule on its wires stopped the incremental global route of timing repair with
# GRT-0228, so the wires keep the default rule.
set pin_x [microns $pin_x]
set trunk_net [clock_buffer trunk_feed $cts_trunk_buffer $pin_net [expr {($pin_x + $middle) / 2}] $channel_y]
set trunk_net [clock_buffer trunk_middle $cts_trunk_buffer $trunk_net $middle $channel_y]
set column 0
foreach side {west east} split [list $west_split $east_split] {
  set net [clock_buffer trunk_$side $cts_trunk_buffer $trunk_net $split $channel_y]
  foreach pair {0 1} {
    set drop_net [clock_buffer drop_$column $cts_trunk_buffer $net [lindex $drops $column] $channel_y]
    foreach lane [lrange $lanes [expr {2 * $column}] [expr {2 * $column + 1}]] {
      [$lane findITerm dsp_clk] connect $drop_net
    }
    incr column
  }
}
puts [format "trunk at y %.2f um: drops at x %s um, splits at %.2f and %.2f, middle %.2f" $channel_y \
  [join [lmap x $drops {format %.2f $x}] ", "] $west_split $east_split $middle]

# balance the strip to the lanes
# A lane's registers see its pin's arrival plus the lane's own mean latency from its view. Delay
# buffers join the strip's chain, or a chain ahead of the trunk, until the mean late arrivals at
# SS of the strip's registers and the lanes' registers are within half a buffer's delay.
proc strip_mean_arrival {strip_top} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock dsp_clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "eq_lane"} {
      continue
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    if {[microns $y] > $strip_top} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    if {$late ne ""} {
      set total [expr {$total + $late}]
      incr count
    }
  }
  if {!$count} {
    error "no strip register has a clock arrival"
  }
  return [expr {$total / $count}]
}

proc lane_mean_arrival {lanes lane_latency} {
  set total 0.0
  foreach lane $lanes {
    set total [expr {$total + [get_property [get_pins [$lane getName]/dsp_clk] arrival_max_rise]}]
  }
  return [expr {$total / [llength $lanes] + $lane_latency}]
}

# a new buffer at the head of a chain, between the pin buffer's net and the head's input
proc chain_buffer {name master pin_net head} {
  set head_input [$head findITerm A]
  $head_input disconnect
  set net [clock_buffer $name $master $pin_net 0 0]
  $head_input connect $net
  return [[ord::get_db_block] findInst clkbuf_$name]
}

# branches above the strip
# Each group of registers above the strip hangs on the drop nearest to it through a chain of
# delay buffers along the channels, grown until the group's mean late arrival at SS is level
# with the lanes' registers on that drop.
set record [open $lane_views/eq_lane_slow.latency]
set lane_latency [dict get [read $record] late_ps]
close $record
set north_row_top [lindex [bbox_um [lindex $lanes 0]] 3]
set north_groups [dict create]
foreach iterm [concat $north_sinks $strip_port_sinks] {
  lassign [$iterm getAvgXY] found x y
  set best 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs([microns $x] - [lindex $drops $column]) < abs([microns $x] - [lindex $drops $best])} {
      set best $column
    }
  }
  set region [expr {[microns $y] > $north_row_top ? "margin" : "channel"}]
  if {[microns $y] < $strip_top} {
    set region strip_port
  }
  # A clock gate's registers come a gate and a leaf buffer later than the plain registers
  # beside it, 128 ps at SS in the west margin, so gates get a chain of their own.
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set region ${region}_gated
  }
  dict lappend north_groups "$best $region" $iterm
}
set_propagated_clock [all_clocks]
dict for {group sinks} $north_groups {
  lassign $group column region
  set x_total 0
  set y_total 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    incr x_total $x
    incr y_total $y
  }
  set leaf_x [microns [expr {$x_total / [llength $sinks]}]]
  set leaf_y [microns [expr {$y_total / [llength $sinks]}]]
  set drop_net [[[$block findInst clkbuf_drop_$column] findITerm Y] getNet]
  set leaf_net [clock_buffer ${region}_$column $cts_pin_buffer $drop_net $leaf_x $leaf_y]
  foreach iterm $sinks {
    $iterm connect $leaf_net
  }
  set leaf [$block findInst clkbuf_${region}_$column]

  # A group larger than a tree cluster, or wider than a leaf, hangs on buffers of its own. The
  # margin groups stand in a row along the north edge and take runs along x. A channel group
  # can hold a column of registers in the west margin and a few in the row channel beside it,
  # so it is split in halves across its longer side, as the wide leaves are. Cut in runs along
  # x alone, the channel group of column 0 gave two leaves of about 100 um each, which reached
  # 75.9 ps of slew at TT against 60 ps.
  if {[string match margin* $region]} {
    set ordered [lsort -command {apply {{a b} {
      expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
    }}} $sinks]
    set runs [expr {([llength $sinks] + $cts_cluster_size - 1) / $cts_cluster_size}]
    set size [expr {([llength $sinks] + $runs - 1) / $runs}]
    set parts {}
    for {set part 0} {$part < $runs} {incr part} {
      lappend parts [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    }
  } else {
    set parts {}
    foreach part [split_loads $sinks $leaf_span] {
      set runs [expr {([llength $part] + $cts_cluster_size - 1) / $cts_cluster_size}]
      set size [expr {([llength $part] + $runs - 1) / $runs}]
      for {set run 0} {$run < $runs} {incr run} {
        lappend parts [lrange $part [expr {$run * $size}] [expr {($run + 1) * $size - 1}]]
      }
    }
  }
  if {[llength $parts] > 1} {
    set index 0
    foreach members $parts {
      set x_total 0
      set y_total 0
      foreach iterm $members {
        lassign [$iterm getAvgXY] found x y
        incr x_total $x
        incr y_total $y
      }
      set part_net [clock_buffer ${region}_${column}_$index $cts_pin_buffer $leaf_net \
        [microns [expr {$x_total / [llength $members]}]] [microns [expr {$y_total / [llength $members]}]]]
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $part_net
      }
      incr index
    }
  }
  set path [list [lindex $drops $column] $channel_y [lindex $drops $column] $leaf_y $leaf_x $leaf_y]
  set chain {}
  set north_previous ""
  while {1} {
    spread_chain $chain $path
    estimate_parasitics -placement
    set total 0.0
    foreach iterm $sinks {
      set total [expr {$total + [sink_arrival $iterm]}]
    }
    set arrival [expr {$total / [llength $sinks]}]
    set target [expr {[get_property [get_pins [[lindex $lanes [expr {2 * $column}]] getName]/dsp_clk] arrival_max_rise] + $lane_latency}]
    set difference [expr {$target - $arrival}]
    puts [format "branch above the strip, %s %d: %d registers, chain %d, %.1f ps against the lanes' %.1f ps at SS" \
      $region $column [llength $sinks] [llength $chain] $arrival $target]
    if {$difference < 0 || ($north_previous ne "" && $difference < ($north_previous - $difference) / 2)} {
      break
    }
    if {[llength $chain] >= $cts_chain_max} {
      error [format "branch above the strip, %s %d, still %.1f ps early with %d delay buffers" $region $column $difference $cts_chain_max]
    }
    set north_previous $difference
    set head [expr {[llength $chain] ? [lindex $chain 0] : $leaf}]
    set chain [linsert $chain 0 [chain_buffer ${region}_${column}_chain_[llength $chain] $cts_delay_buffer $drop_net $head]]
  }
}

set trunk_feed [$block findInst clkbuf_trunk_feed]
lassign [$trunk_feed getLocation] feed_x
set trunk_path [list $pin_x $channel_y [microns $feed_x] $channel_y]
set trunk_chain {}
set step 15.0
set_propagated_clock [all_clocks]
while {1} {
  spread_chain $strip_chain $chain_path
  spread_chain $trunk_chain $trunk_path
  estimate_parasitics -placement
  set strip [strip_mean_arrival $strip_top]
  set target [lane_mean_arrival $lanes $lane_latency]
  set difference [expr {$target - $strip}]
  puts [format "strip chain %d, trunk chain %d: strip registers %.1f ps, lane registers %.1f ps at SS" \
    [llength $strip_chain] [llength $trunk_chain] $strip $target]
  if {[info exists previous]} {
    set step [expr {abs($difference - $previous)}]
    if {$difference * $previous <= 0} {
      break
    }
  }
  if {abs($difference) < $step / 2} {
    break
  }
  if {[llength $strip_chain] + [llength $trunk_chain] >= $cts_chain_max} {
    error [format "strip and lanes still %.1f ps apart with %d delay buffers" $difference $cts_chain_max]
  }
  set previous $difference
  if {$difference > 0} {
    set name strip_chain_[llength $strip_chain]
    set strip_chain [linsert $strip_chain 0 [chain_buffer $name $cts_delay_buffer $pin_net [lindex $strip_chain 0]]]
  } else {
    set head [expr {[llength $trunk_chain] ? [lindex $trunk_chain 0] : $trunk_feed}]
    set name trunk_chain_[llength $trunk_chain]
    set trunk_chain [linsert $trunk_chain 0 [chain_buffer $name $cts_delay_buffer $pin_net $head]]
  }
}

# port registers on global routes
# The RX FIFO words are the port registers of afe_rx_data, and the tree reaches them through
# some 85 clock gates and gate clones. The tree builder's placement estimate takes no wire round
# the keep-out, and global routes do. At global route of the first run with the copies above, the
# gates' mean arrivals spread from 60 ps before to 71 ps after the words' mean at SS, against a
# port skew limit of 62.5 ps. The die is routed globally here, and every gate whose words come
# more than rx_word_spread before those of the latest gate takes delay buffers at its clock input.
# A second round on new global routes takes the legalized buffers' wires into account: one round
# left a spread of 88 ps at the global route stage. The afe_tx_data registers are balanced the
# same way at their leaf buffers' inputs: port 0's, across the keep-out, came 90 ps after port 1's
# at SS at global route (trial of c5a8ce5's tree), against 66 ps in 5c66266.
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
for {set round 0} {$round < 2} {incr round} {
  detailed_placement
  pin_access
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
  set word_points [dict create]
  set tx_points [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_rx_fifo.storage* $name]} {
      set net [[$inst findITerm CLK] getNet]
      set gate ""
      while {$gate eq ""} {
        set driver [[$net getFirstOutput] getInst]
        if {[string match ICG* [[$driver getMaster] getName]]} {
          set gate $driver
        } elseif {[$driver findITerm A] ne "NULL"} {
          set net [[$driver findITerm A] getNet]
        } else {
          error "no clock gate ahead of $name"
        }
      }
      dict lappend word_points [$gate getName]/CLK [get_property [get_pins $name/CLK] arrival_max_rise]
    } elseif {[string match g_tx*.u_tx_fifo.afe_data* $name]} {
      set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
      set leaf_pin [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]
      dict lappend tx_points [$leaf getName]/$leaf_pin [get_property [get_pins $name/CLK] arrival_max_rise]
    }
  }
  foreach {kind points spread} [list words $word_points $rx_word_spread afe_tx_data $tx_points $tx_port_spread] {
    set means [dict map {point arrivals} $points {
      expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}
    }]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    set added 0
    dict for {point mean} $means {
      set count [expr {int(ceil(($latest - $spread - $mean) / $rx_word_step))}]
      if {$count < 1} {
        continue
      }
      lassign [split $point /] inst_name pin_name
      set inst [$block findInst $inst_name]
      lassign [$inst getLocation] x y
      set pin [$inst findITerm $pin_name]
      for {set index 0} {$index < $count} {incr index} {
        set input [$pin getNet]
        $pin disconnect
        $pin connect [clock_buffer ${inst_name}_port_delay_${round}_$index $rx_word_buffer $input [microns $x] [microns $y]]
        incr added
      }
    }
    puts [format "%s, round %d: %d points from %.1f to %.1f ps at SS, %d delay buffers" \
      $kind $round [dict size $means] $earliest $latest $added]
  }
}

# delay cells behind the AFE sample inputs
# Each sample bit is written into every RX FIFO word, across the afe_rx_clk tree's spread, and its
# hold budget counts from the tree's mean arrival. Delay cells behind the port's input buffer
# serve all of its storage registers at once.
set ::clock_tree_built 1
read_sdc $sdc_file
keep_port_nets pcs_tx_valid*
estimate_parasitics -placement
source flow/lib/hold_pad.tcl

# The platform bars the HB delay cells, which give hold repair three times a buffer's delay for
# its area. The top's hold repair may use them.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
