# Repeaters on nets whose routed wires break a slew limit, placed by their pins' positions.
#
# repair_design judges each net's buffering on its own estimate of the wire. On the top's routed
# database it found 7 nets within its margin on the extracted parasitics and added no buffer to
# any of them (Top route, fifth, second ECO pass): a 136 um single-load net along the row channel
# read 0.148 ns at its load on placement estimates and 0.373 ns extracted, against 0.32 ns.
# This procedure reads the slew of every load pin from the parasitics in force (extracted for
# every net that the repair left alone) and, for each pin within the margin of its limit,
# inserts repeaters on the straight line from the driver to that pin:
#  - a single-load net whose load allows at least min_spaced_limit gets repeaters spaced evenly,
#    one for each started spacing of its driver-to-load distance, at least one;
#  - so does a net whose loads are all standard cells within twice near_distance of each other,
#    with every repeater ahead of all its loads and the line ending at their centre;
#  - any other pin (a lane's input, limited to 0.08 ns, or one load of several) gets one repeater
#    for that pin alone, near_distance before it, so that the wire into the pin is short;
#  - a tree buffer's input on a clock net gets one repeater halfway from the driver, and any other
#    clock pin stops the stage.
# Repeaters and their nets are named after prefix, which must start with a letter (the tool appends a number; without a name
# the tool crashed). It returns the number of repeaters inserted. A report that it can't read stops the stage.

proc slew_pins_over {margin_percent count} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_count $count -digits 2
  set text [sta::redirect_string_end]
  set pins {}
  set in_table 0
  set seen_header 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "max slew*" $line] || [string match "Pin *" $line]} {
      if {[string match "Pin *" $line]} {
        set seen_header 1
      }
      continue
    }
    if {[string match -* $line]} {
      set in_table 1
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line \
            -> pin limit slew slack state]} {
      error "slew_pins_over: unparsed line of report_check_types: '$line'"
    }
    if {$slew > $limit * (1.0 - $margin_percent / 100.0)} {
      lappend pins [list $pin $limit $slew]
    }
  }
  if {$text ne "" && !$seen_header} {
    error "slew_pins_over: report_check_types gave no table: '$text'"
  }
  return $pins
}

proc buffer_extracted_slew {margin_percent cell spacing_um near_distance_um min_spaced_limit prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "buffer_extracted_slew: no master $cell"
  }
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  set done_nets [dict create]
  foreach entry [slew_pins_over $margin_percent 500] {
    lassign $entry pin_name limit slew
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      # a port of the block: its slew is the level above's to repair
      puts "slew repeaters: $pin_name is not an instance pin, left alone"
      continue
    }
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {[get_property $pin direction] ne "input"} {
      puts "slew repeaters: $pin_name is a driver pin, left alone"
      continue
    }
    # names with brackets stand escaped in the database, so the objects come through the timer
    set db_net [sta::sta_to_db_net $net]
    set clock_net [expr {[$db_net getSigType] eq "CLOCK"}]
    set drivers {}
    set loads {}
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $drivers] != 1 || [llength [$db_net getBTerms]]} {
      puts "slew repeaters: net $net_name has [llength $drivers] cell drivers and [llength [$db_net getBTerms]] ports, left alone"
      continue
    }
    lassign [[lindex $drivers 0] getAvgXY] found dx dy
    set load_iterm [sta::sta_to_db_pin $pin]
    if {$load_iterm eq "NULL"} {
      error "buffer_extracted_slew: no pin $pin_name in the database"
    }
    lassign [$load_iterm getAvgXY] found lx ly

    # loads that stand together, far from their driver, take one line of repeaters
    set load_pins [list $pin_name]
    set cluster 0
    if {[llength $loads] > 1} {
      set xs {}
      set ys {}
      set cells 1
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        if {[[[$iterm getInst] getMaster] getType] ne "CORE"} {
          set cells 0
        }
      }
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
      if {$cells && $span <= 2.0 * $near_distance_um} {
        set cluster 1
        set lx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        set ly [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
        set load_pins {}
        foreach load [get_pins -of_objects $net] {
          if {[get_property $load direction] eq "input"} {
            lappend load_pins [get_full_name $load]
          }
        }
      }
    }
    set distance [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu)}]
    set spaced [expr {([llength $loads] == 1 || $cluster) && $limit >= $min_spaced_limit}]
    if {$clock_net} {
      # A tree buffer far from the others on its net: one repeater halfway to it takes the long
      # branch off the driver. The top's dsp_clk tree of fb0b550 left a leaf 200 um east of its
      # driver's other loads at 0.345 ns on the routed wires, and a driver of twice the size only
      # brought it to 0.323 ns. The repeater's net stays a clock net.
      if {![get_property [lindex [get_lib_cells */[[[$load_iterm getInst] getMaster] getName]] 0] is_buffer]} {
        error "buffer_extracted_slew: $pin_name is on clock net $net_name (slew $slew against $limit) and is no tree buffer, which the tree stage must mend"
      }
      set x [expr {($dx + $lx) / 2.0 / double($dbu)}]
      set y [expr {($dy + $ly) / 2.0 / double($dbu)}]
      insert_buffer -buffer_cell $cell -load_pins [list $pin_name] -location [list $x $y] \
          -buffer_name ${prefix}_clock -net_name ${prefix}_clock_net
      [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]] setSigType CLOCK
      incr inserted
      puts [format "slew repeaters: %s on clock net %s %.3f ns against %.3f ns, %.1f um from its driver, one repeater halfway" \
        $pin_name $net_name [expr {$slew / 1000.0}] [expr {$limit / 1000.0}] $distance]
    } elseif {$spaced} {
      if {[dict exists $done_nets $net_name]} {
        continue
      }
      dict set done_nets $net_name 1
      set repeaters [expr {max(1, int(ceil($distance / $spacing_um)) - 1)}]
      # from the driver towards the load, each repeater put in ahead of the load pin, so that it
      # comes between the one before and the pin
      for {set i 1} {$i <= $repeaters} {incr i} {
        set fraction [expr {double($i) / ($repeaters + 1)}]
        set x [expr {($dx + ($lx - $dx) * $fraction) / double($dbu)}]
        set y [expr {($dy + ($ly - $dy) * $fraction) / double($dbu)}]
        insert_buffer -buffer_cell $cell -load_pins $load_pins -location [list $x $y] \
          -buffer_name ${prefix}_slew -net_name ${prefix}_slew_net
        incr inserted
      }
      puts [format "slew repeaters: %s %.3f ns against %.3f ns, %.1f um from its driver, %d spaced repeaters for %d loads" \
        $pin_name [expr {$slew / 1000.0}] [expr {$limit / 1000.0}] $distance $repeaters [llength $load_pins]]
    } else {
      set back [expr {min($near_distance_um, $distance / 2.0)}]
      set fraction [expr {$distance > 0 ? 1.0 - $back / $distance : 0.0}]
      set x [expr {($dx + ($lx - $dx) * $fraction) / double($dbu)}]
      set y [expr {($dy + ($ly - $dy) * $fraction) / double($dbu)}]
      insert_buffer -buffer_cell $cell -load_pins [list $pin_name] -location [list $x $y] \
          -buffer_name ${prefix}_slew -net_name ${prefix}_slew_net
      incr inserted
      puts [format "slew repeaters: %s %.3f ns against %.3f ns, %.1f um from its driver, one repeater %.1f um before it" \
        $pin_name [expr {$slew / 1000.0}] [expr {$limit / 1000.0}] $distance $back]
    }
  }
  return $inserted
}
