proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# lanes and their size
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eq_lane"} {
    lappend lanes $inst
  }
}
if {[llength $lanes] != 8} {
  error "expected 8 eq_lane instances, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_w [expr {[$lane_master getWidth] / double($dbu)}]
set lane_h [expr {[$lane_master getHeight] / double($dbu)}]

# The core stays one row and four sites inside the die, so that edge rails keep their vias.
set core_x [expr {4 * $site_width}]
set core_y $row_height

# Lanes stand on the sites and rows, and on the M5 (x) and M4 (y) track grids, since their
# pins lie on the lane's own tracks. Off that grid, the router found no access to some of the
# lanes' west pins (DRT-0073).
proc common_grid {first second} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set a [expr {round($first * $dbu)}]
  set b [expr {round($second * $dbu)}]
  set product [expr {$a * $b}]
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  expr {double($product / $a) / $dbu}
}
set tech [ord::get_db_tech]
set lane_x_grid [common_grid $site_width [expr {[[$tech findLayer M5] getPitchX] / double($dbu)}]]
set lane_y_grid [common_grid $row_height [expr {[[$tech findLayer M4] getPitchY] / double($dbu)}]]

# outline: margins, two rows of four lanes and the channels between them
set west_x [snap_up $west_margin $lane_x_grid]
set south_strip [snap_up $south_strip_min $lane_y_grid]
set column_pitch [snap_down [expr {$lane_w + $channel_max}] $lane_x_grid]
set column_channel [expr {$column_pitch - $lane_w}]
set north_y [snap_down [expr {$south_strip + $lane_h + $channel_max}] $lane_y_grid]
set row_channel [expr {$north_y - $south_strip - $lane_h}]
set die_w [snap_up [expr {$west_x + 3 * $column_pitch + $lane_w + $east_margin}] $site_width]
set die_h [snap_up [expr {$north_y + $lane_h + $north_margin}] $row_height]
puts "lane [format {%.3f x %.3f} $lane_w $lane_h] um, outline [format {%.3f x %.3f} $die_w $die_h] um,\
  ratio [format %.2f [expr {$die_w / $die_h}]], channels [format {%.3f and %.3f} $column_channel $row_channel] um"

initialize_floorplan -site $site -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_x $core_y [expr {$die_w - $core_x}] [expr {$die_h - $core_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# column c holds lane 2c in the north row and lane 2c+1 in the south row
foreach inst $lanes {
  if {![regexp {u_lane(\d+)$} [$inst getName] -> lane]} {
    error "no lane number in [$inst getName]"
  }
  set x [expr {$west_x + ($lane / 2) * $column_pitch}]
  set y [expr {$lane % 2 ? $south_strip : $north_y}]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# channels between lanes
# Soft blockages keep the global placer's logic out of the channels, which stay for wires,
# the clock trunk and repair buffers. The top's logic then sits in the south strip.
set lane_x2 [expr {$west_x + $lane_w}]
for {set column 0} {$column < 3} {incr column} {
  set x1 [expr {$lane_x2 + $column * $column_pitch}]
  set x2 [expr {$west_x + ($column + 1) * $column_pitch}]
  set channel [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($south_strip * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round(($north_y + $lane_h) * $dbu)}]]
  $channel setSoft
}
set channel [odb::dbBlockage_create $block [expr {round($west_x * $dbu)}] [expr {round(($south_strip + $lane_h) * $dbu)}] \
  [expr {round(($west_x + 3 * $column_pitch + $lane_w) * $dbu)}] [expr {round($north_y * $dbu)}]]
$channel setSoft

# pll keep-out: a placement blockage on the area itself, and an obstruction on every layer
# that takes in the routing halo, which pdngen also avoids
set keepout_x1 [snap_down $lane_w $site_width]
set keepout_x2 [snap_up [expr {$keepout_x1 + [lindex $keepout_size 0]}] $site_width]
set keepout_y2 [lindex $keepout_size 1]
set keepout [lmap value [list $keepout_x1 0 $keepout_x2 $keepout_y2] { expr {round($value * $dbu)} }]
odb::dbBlockage_create $block {*}$keepout

set routing_x1 [expr {$keepout_x1 - $keepout_routing_halo}]
set routing_x2 [expr {$keepout_x2 + $keepout_routing_halo}]
set routing_y2 [expr {$keepout_y2 + $keepout_routing_halo}]
set routing_keepout [lmap value [list $routing_x1 0 $routing_x2 $routing_y2] { expr {round($value * $dbu)} }]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    odb::dbObstruction_create $block $layer {*}$routing_keepout
  }
}

# Rows and pins stop a macro halo short of the obstruction, as they do at the lanes. Cells
# that stood against it left the router no room at its north-east corner.
set clear_x1 [snap_down [expr {$routing_x1 - $macro_halo}] $site_width]
set clear_x2 [snap_up [expr {$routing_x2 + $macro_halo}] $site_width]

# The band between the keep-out and the south row carries wires only, so its rows are cut as
# well. With rows there, the placer filled the band's east end to 92% with RX FIFO clock gates and
# their storage, and the detailed route left 371 markers on M2 to M4 within 15 um of the corner,
# where the strip's east-west nets leave the band.
# tapcell cuts rows around macros only, so rows are cut at the keep-out and the band here
lassign [lmap value [list $clear_x1 0 $clear_x2 $south_strip] { expr {round($value * $dbu)} }] cut_x1 cut_y1 cut_x2 cut_y2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $cut_y2 || [$box yMax] <= $cut_y1 || [$box xMin] >= $cut_x2 || [$box xMax] <= $cut_x1} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set row_x1 [$box xMin]
  set row_x2 [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($cut_x1 - $row_x1) / $spacing}]
  set east_x [expr {$row_x1 + (($cut_x2 - $row_x1 + $spacing - 1) / $spacing) * $spacing}]
  set east_sites [expr {($row_x2 - $east_x) / $spacing}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $row_x1 $row_y $orient HORIZONTAL $west_sites $spacing
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $east_x $row_y $orient HORIZONTAL $east_sites $spacing
  }
}

# pins
proc lane_bits {lane buses} {
  set names {}
  foreach {bus width} $buses {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names $bus\[[expr {$lane * $width + $bit}]\]
    }
  }
  return $names
}

proc pin_region {edge x1 x2} {
  format %s:%.3f-%.3f $edge $x1 $x2
}

proc constrain_pins {names region} {
  foreach name $names {
    if {[get_ports -quiet $name] eq ""} {
      error "no port $name"
    }
  }
  set_io_pin_constraint -pin_names $names -region $region
}

# north pins above their lane's column, south pins under it but clear of the keep-out
for {set lane 0} {$lane < 8} {incr lane} {
  set x1 [expr {$west_x + ($lane / 2) * $column_pitch}]
  set x2 [expr {$x1 + $lane_w}]
  constrain_pins [lane_bits $lane {pcs_rx_sym 12 pcs_rx_info 3 pcs_tx_sym 4}] [pin_region top $x1 $x2]
  if {$x1 < $clear_x2 && $x2 > $clear_x1} {
    if {$clear_x1 - $x1 > $x2 - $clear_x2} {
      set x2 $clear_x1
    } else {
      set x1 $clear_x2
    }
  }
  constrain_pins [lane_bits $lane {afe_rx_data 20 afe_tx_data 10}] [pin_region bottom $x1 $x2]
}
for {set port 0} {$port < 2} {incr port} {
  set x1 [expr {$west_x + 2 * $port * $column_pitch}]
  set x2 [expr {$x1 + $column_pitch + $lane_w}]
  constrain_pins [lane_bits $port {pcs_rx_valid 1 pcs_tx_valid 1 pcs_tx_ready 1 pcs_tx_mark 1}] \
    [pin_region top $x1 $x2]
}

set middle [expr {$die_w / 2}]
constrain_pins {afe_rx_clk afe_rx_rst_n afe_tx_clk afe_tx_rst_n} \
  [pin_region bottom [expr {$middle - 10}] [expr {$middle + 10}]]

# west edge: dsp_clk at the row channel where its trunk runs, the rest beside the strip
# A pin beside a lane row leaves its wire no way east but around the lane, and the first top
# placement put the input buffers of such pins in the west margin, with nets straight across
# the lanes that global routing then had to take round them.
constrain_pins dsp_clk [pin_region left [expr {$south_strip + $lane_h}] $north_y]
set west_pins {dsp_rst_n scan_en test_mode}
foreach port [get_ports {apb_* scan_in* scan_out*}] {
  lappend west_pins [get_full_name $port]
}
constrain_pins $west_pins [pin_region left 0 $south_strip]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_pitch_tracks -min_distance_in_tracks
