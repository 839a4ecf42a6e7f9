# usage from the project root: [DATABASE=build/visor_eq/4_place.odb] openroad -exit scripts/check_top_floorplan.tcl
set database build/visor_eq/4_place.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}

set passed 0
set failed 0
proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc covers {outer inner} {
  lassign $outer ox1 oy1 ox2 oy2
  lassign $inner ix1 iy1 ix2 iy2
  expr {$ox1 <= $ix1 && $oy1 <= $iy1 && $ox2 >= $ix2 && $oy2 >= $iy2}
}

proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc box_text {box} {
  format "(%s %s %s %s)" {*}[lmap value $box { um $value }]
}

# settings of the flow
set block visor_eq
set out [file dirname $database]
source flow/lib/platform.tcl
source flow/visor_eq/setup.tcl

if {![file exists $database]} {
  error "no database $database"
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set die [box_of [$block getDieArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
set die_w [expr {$die_x2 - $die_x1}]
set die_h [expr {$die_y2 - $die_y1}]

# outline of about 3:1
set ratio [expr {double($die_w) / $die_h}]
result [expr {$ratio >= 2.7 && $ratio <= 3.3}] outline "[um $die_w] x [um $die_h] um, [format %.2f $ratio]:1"

# lanes: eight copies in R0
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "eq_lane"} {
    continue
  }
  if {![regexp {u_lane(\d+)$} [$inst getName] -> lane] || [dict exists $lanes $lane]} {
    result 0 lanes "unexpected eq_lane instance [$inst getName]"
    continue
  }
  dict set lanes $lane $inst
}
set numbers [lsort -integer [dict keys $lanes]]
result [expr {$numbers eq {0 1 2 3 4 5 6 7}}] lanes "u_lane numbers [join $numbers {, }]"
if {$numbers ne {0 1 2 3 4 5 6 7}} {
  finish
}
set lane_boxes [dict create]
dict for {lane inst} $lanes {
  set box [box_of [$inst getBBox]]
  dict set lane_boxes $lane $box
  set status [$inst getPlacementStatus]
  result [expr {[$inst getOrient] eq "R0" && $status in {FIRM LOCKED COVER}}] u_lane$lane \
    "[$inst getOrient], [string tolower $status], at [box_text $box]"
}

# column c holds lane 2c in the north row and 2c+1 in the south row
set lane_w [expr {[lindex [dict get $lane_boxes 0] 2] - [lindex [dict get $lane_boxes 0] 0]}]
set lane_h [expr {[lindex [dict get $lane_boxes 0] 3] - [lindex [dict get $lane_boxes 0] 1]}]
for {set column 0} {$column < 4} {incr column} {
  lassign [dict get $lane_boxes [expr {2 * $column}]] north_x1 north_y1
  lassign [dict get $lane_boxes [expr {2 * $column + 1}]] south_x1 south_y1 south_x2 south_y2
  set row_channel [expr {$north_y1 - $south_y2}]
  result [expr {$north_x1 == $south_x1 && $row_channel > 0 && $row_channel <= 12 * $dbu}] column_$column \
    "lanes [expr {2 * $column}] over [expr {2 * $column + 1}], row channel [um $row_channel] um"
  if {$column > 0} {
    foreach lane [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
      set west_x2 [lindex [dict get $lane_boxes [expr {$lane - 2}]] 2]
      set channel [expr {[lindex [dict get $lane_boxes $lane] 0] - $west_x2}]
      result [expr {$channel > 0 && $channel <= 12 * $dbu}] channel_[expr {$lane - 2}]_$lane "[um $channel] um"
    }
  }
}

# margins and strip
set west [expr {[lindex [dict get $lane_boxes 0] 0] - $die_x1}]
set east [expr {$die_x2 - [lindex [dict get $lane_boxes 6] 2]}]
set south [expr {[lindex [dict get $lane_boxes 1] 1] - $die_y1}]
set north [expr {$die_y2 - [lindex [dict get $lane_boxes 0] 3]}]
set margin_tolerance [expr {round(0.3 * $dbu)}]
result [expr {abs($west - round($west_margin * $dbu)) <= $margin_tolerance}] west_margin "[um $west] um"
result [expr {abs($east - round($east_margin * $dbu)) <= $margin_tolerance}] east_margin "[um $east] um"
# lanes stand on the common grid of the rows and the M4 tracks, so the strip rounds up to it
set track_dbu [[[ord::get_db_tech] findLayer M4] getPitchY]
set lane_grid $row_dbu
while {$lane_grid % $track_dbu} {
  incr lane_grid $row_dbu
}
result [expr {$south >= round($south_strip_min * $dbu) && $south - round($south_strip_min * $dbu) < $lane_grid}] \
  south_strip "[um $south] um, [um $lane_grid] um grid"
result [expr {abs($north - round($north_margin * $dbu)) <= $margin_tolerance}] north_margin "[um $north] um"

# pll keep-out: one hard placement blockage on the south edge, one lane width from the west corner
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [box_of [$blockage getBBox]]
  if {![$blockage isSoft] && [lindex $box 1] == $die_y1} {
    lappend keepouts $box
  }
}
result [expr {[llength $keepouts] == 1}] keepout "[llength $keepouts] hard placement blockage on the south edge"
if {[llength $keepouts] != 1} {
  finish
}
set keepout [lindex $keepouts 0]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set size_ok [expr {$keepout_x2 - $keepout_x1 >= round([lindex $keepout_size 0] * $dbu) \
  && $keepout_y2 - $keepout_y1 >= round([lindex $keepout_size 1] * $dbu)}]
set offset [expr {$keepout_x1 - $die_x1 - $lane_w}]
result [expr {$size_ok && abs($offset) < $site_dbu}] keepout_place \
  "[box_text $keepout], [um $offset] um from one lane width"
set band [expr {[lindex [dict get $lane_boxes 3] 1] - $keepout_y2}]
result [expr {$band >= 10 * $dbu}] keepout_band "[um $band] um to the south row"

# keep-out: obstruction on every routing layer
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[covers [box_of $box] $keepout]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    lappend routing_layers [$layer getName]
  }
}
set open_layers {}
foreach layer $routing_layers {
  if {$layer ni $blocked} {
    lappend open_layers $layer
  }
}
result [expr {![llength $open_layers]}] keepout_obstruction \
  [expr {[llength $open_layers] ? "no obstruction on [join $open_layers {, }]" : "[join $routing_layers {, }]"}]

# keep-out: no cell, row, pin, grid or wire inside
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [box_of [$inst getBBox]] $keepout]} {
    lappend intruders [$inst getName]
  }
}
result [expr {![llength $intruders]}] keepout_cells "[llength $intruders] inside [lrange $intruders 0 4]"
set rows 0
foreach row [$block getRows] {
  if {[overlaps [box_of [$row getBBox]] $keepout]} {
    incr rows
  }
}
result [expr {$rows == 0}] keepout_rows "$rows rows inside"

# the band above the keep-out carries wires only
set band_box [list $keepout_x1 $keepout_y2 $keepout_x2 [lindex [dict get $lane_boxes 3] 1]]
set band_rows 0
foreach row [$block getRows] {
  if {[overlaps [box_of [$row getBBox]] $band_box]} {
    incr band_rows
  }
}
set band_cells {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [[$inst getMaster] getType] ne "BLOCK" && [overlaps [box_of [$inst getBBox]] $band_box]} {
    lappend band_cells [$inst getName]
  }
}
result [expr {$band_rows == 0 && ![llength $band_cells]}] keepout_band_wires \
  "$band_rows rows and [llength $band_cells] cells in the band [lrange $band_cells 0 4]"
set pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps [box_of $box] $keepout]} {
        incr pins
      }
    }
  }
}
result [expr {$pins == 0}] keepout_pins "$pins pin shapes inside"

proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set rect [$shape cget -shape]
      lappend shapes [list [[$shape cget -layer] getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
  }
  return $shapes
}

set grid_shapes 0
set wire_shapes 0
set signal_high {}
set supply_layers {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps [box_of $box] $keepout]} {
        incr grid_shapes
      }
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
        if {$supply && $layer ni $supply_layers} {
          lappend supply_layers $layer
        }
        if {!$supply && $layer in {M8 M9}} {
          lappend signal_high [$net getName]
        }
      }
    }
  }
  if {!$supply} {
    foreach item [wire_shapes $net] {
      lassign $item layer box
      if {[overlaps $box $keepout]} {
        incr wire_shapes
      }
      if {$layer in {M8 M9}} {
        lappend signal_high [$net getName]
      }
    }
  }
}
result [expr {$grid_shapes == 0}] keepout_grid "$grid_shapes supply shapes inside"
result [expr {$wire_shapes == 0}] keepout_wires "$wire_shapes signal shapes inside"

# routing layers: signals on M1 to M7, M8 and M9 for supply only
set levels {}
foreach layer [list $min_routing_layer $max_routing_layer $min_clock_layer] {
  lappend levels [[$tech findLayer $layer] getRoutingLevel]
}
lassign $levels min_level max_level clock_level
result [expr {$min_level >= 1 && $max_level == 7 && $clock_level >= $min_level && $clock_level <= $max_level}] \
  routing_settings "signals $min_routing_layer to $max_routing_layer, clocks from $min_clock_layer"
set high_straps [expr {"M8" in $supply_layers && "M9" in $supply_layers}]
result $high_straps supply_layers "supply on [join [lsort $supply_layers] {, }]"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend signal_high [$bterm getName]
      }
    }
  }
}
set signal_high [lsort -unique $signal_high]
result [expr {![llength $signal_high]}] signal_layers "[llength $signal_high] signal nets or pins on M8 or M9 [lrange $signal_high 0 4]"

# pin sides
proc port_edge {name} {
  if {[string match pcs_* $name]} {
    return north
  }
  if {[string match afe_* $name]} {
    return south
  }
  return west
}

proc edge_of {box} {
  global die_x1 die_y1 die_x2 die_y2
  lassign $box x1 y1 x2 y2
  if {$y2 == $die_y2} {
    return north
  }
  if {$y1 == $die_y1} {
    return south
  }
  if {$x1 == $die_x1} {
    return west
  }
  if {$x2 == $die_x2} {
    return east
  }
  return inside
}

# the span of a lane's column, and for the south edge the part clear of the keep-out
proc column_span {lane edge} {
  global lane_boxes keepout_x1 keepout_x2
  lassign [dict get $lane_boxes $lane] x1 y1 x2 y2
  if {$edge eq "south" && $x1 < $keepout_x2 && $x2 > $keepout_x1} {
    if {$keepout_x1 - $x1 > $x2 - $keepout_x2} {
      set x2 $keepout_x1
    } else {
      set x1 $keepout_x2
    }
  }
  list $x1 $x2
}

set lane_buses {pcs_rx_sym 12 pcs_rx_info 3 pcs_tx_sym 4 afe_rx_data 20 afe_tx_data 10}
set port_buses {pcs_rx_valid pcs_tx_valid pcs_tx_ready pcs_tx_mark}
set middle [expr {($die_x1 + $die_x2) / 2}]
set strip_top [lindex [dict get $lane_boxes 1] 1]
set channel_y1 [lindex [dict get $lane_boxes 1] 3]
set channel_y2 [lindex [dict get $lane_boxes 0] 1]
set misplaced {}
set unplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      lappend boxes [box_of $box]
    }
  }
  if {![llength $boxes]} {
    lappend unplaced $name
    continue
  }
  incr counted
  set box [lindex $boxes 0]
  set edge [edge_of $box]
  lassign $box x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set ok [expr {$edge eq [port_edge $name]}]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    if {[dict exists $lane_buses $bus]} {
      lassign [column_span [expr {$bit / [dict get $lane_buses $bus]}] $edge] span_x1 span_x2
      set ok [expr {$ok && $x >= $span_x1 && $x <= $span_x2}]
    } elseif {$bus in $port_buses} {
      lassign [column_span [expr {4 * $bit}] north] span_x1
      lassign [column_span [expr {4 * $bit + 2}] north] - span_x2
      set ok [expr {$ok && $x >= $span_x1 && $x <= $span_x2}]
    }
  }
  if {$name in {afe_rx_clk afe_rx_rst_n afe_tx_clk afe_tx_rst_n}} {
    set ok [expr {$ok && abs($x - $middle) <= 15 * $dbu}]
  }
  if {[string match apb_* $name]} {
    set ok [expr {$ok && $y <= $strip_top}]
  }
  if {$name eq "dsp_clk"} {
    set ok [expr {$ok && $y >= $channel_y1 && $y <= $channel_y2}]
  }
  if {!$ok} {
    lappend misplaced "$name ($edge [um $x] [um $y])"
  }
}
result [expr {$counted > 0 && ![llength $unplaced]}] pins_placed "$counted placed, [llength $unplaced] not placed [lrange $unplaced 0 4]"
result [expr {$counted > 0 && ![llength $misplaced]}] pin_sides "[llength $misplaced] off their edge or span [lrange $misplaced 0 4]"

# top cells placed, clear of the lanes
set unplaced 0
set inside_lanes {}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [box_of [$inst getBBox]]
  dict for {lane lane_box} $lane_boxes {
    if {[overlaps $box $lane_box]} {
      lappend inside_lanes [$inst getName]
    }
  }
}
result [expr {$cells > 0 && $unplaced == 0}] cells_placed "$cells cells, $unplaced not placed"
result [expr {![llength $inside_lanes]}] cells_outside_lanes "[llength $inside_lanes] over a lane [lrange $inside_lanes 0 4]"
set legal [expr {![catch {check_placement} message]}]
result $legal cells_legal [expr {$legal ? "check_placement clean" : $message}]

finish
