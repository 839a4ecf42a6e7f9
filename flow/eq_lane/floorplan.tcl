# cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFF* [$master getName]]} {
      incr flop_count
    }
  }
}

# every flop becomes a scan flop
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set plain_flop [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set scan_area [expr {$flop_count * ([microns [$scan_flop getWidth]] - [microns [$plain_flop getWidth]]) * $row_height}]

# taps and end caps take about 0.6% of the rows
set tap_share 0.006
set core_area [expr {(($cell_area + $scan_area) * $cell_growth + $macro_area) / ($target_utilization - $tap_share)}]

# The top's outline is (6 + 4 w + 3 x 12 + 6) by (45 + 2 h + 12 + 10) um for a lane of w by h.
# For 3:1 the lane height is h = (4 w - 153) / 6, and the core width c solves
# 4 c^2 - (153 + 4 m) c - 6 A = 0 for a core area A inside a margin m.
set b [expr {153.0 + 4 * $core_margin}]
set core_width [expr {($b + sqrt($b * $b + 96 * $core_area)) / 8}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set lane_width [expr {$core_width + 2 * $core_margin}]
set lane_height [expr {$core_height + 2 * $core_margin}]

# A held outline replaces the derived one, if it is no smaller.
if {[info exists lane_outline]} {
  puts [format "derived lane %.3f x %.3f um, held at %.3f x %.3f um" $lane_width $lane_height {*}$lane_outline]
  lassign $lane_outline held_width held_height
  if {$held_width < $lane_width || $held_height < $lane_height} {
    error "the held lane outline is smaller than the derived one"
  }
  set lane_width $held_width
  set lane_height $held_height
  set core_width [expr {$lane_width - 2 * $core_margin}]
  set core_height [expr {$lane_height - 2 * $core_margin}]
}
set top_width [expr {6 + 4 * $lane_width + 3 * 12 + 6}]
set top_height [expr {45 + 2 * $lane_height + 12 + 10}]
puts [format "cells %.1f um2 (%d flops, %.1f um2 for scan), macros %.1f um2" $cell_area $flop_count $scan_area $macro_area]
puts [format "lane %.3f x %.3f um, core %.1f um2, top outline %.1f x %.1f um (%.2f:1)" \
  $lane_width $lane_height [expr {$core_width * $core_height}] $top_width $top_height [expr {$top_width / $top_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $lane_width $lane_height] \
  -core_area [list $core_margin $core_margin [expr {$lane_width - $core_margin}] [expr {$lane_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# north and south data pins
# Each entry is a north pin and a south pin that share one x, and the feedthrough end that
# runs beside them. A south lane's north pin meets the north lane's south pin at this x.
set pin_groups {
  {{rx_sym_valid rx_sym_info rx_sym} {ft_sym_in} north {ft_sym_out}}
  {{tx_sym_valid tx_sym_mark tx_sym} {ft_txsym_out} north {ft_txsym_in}}
  {{ft_dac_in} {tx_dac_valid tx_dac} south {ft_dac_out}}
  {{ft_sample_out} {rx_sample_valid rx_sample} south {ft_sample_in}}
}

proc concatenation_bits {parts} {
  set bits {}
  foreach part [lreverse $parts] {
    lappend bits {*}[port_bits $part]
  }
  return $bits
}

set slots {}
foreach group $pin_groups {
  lassign $group north south extra_edge extra
  set north_bits [concatenation_bits $north]
  set south_bits [concatenation_bits $south]
  set extra_bits [concatenation_bits $extra]
  if {[llength $north_bits] != [llength $south_bits] || [llength $north_bits] != [llength $extra_bits]} {
    error "pin group $group has unequal widths"
  }
  foreach north_bit $north_bits south_bit $south_bits extra_bit $extra_bits {
    lappend slots [list $north_bit $south_bit]
    if {$extra_edge eq "north"} {
      lappend slots [list $extra_bit {}]
    } else {
      lappend slots [list {} $extra_bit]
    }
  }
}

# M5 tracks, clear of the M5 straps
set strap [lsearch -inline -index 1 $grid_straps M5]
set strap_offset [expr {$core_margin + [dict get $strap -offset]}]
set strap_pitch [dict get $strap -pitch]
set strap_span [expr {2 * [dict get $strap -width] + [dict get $strap -spacing]}]
set clearance 0.048
set track_offset 0.012
set track_pitch 0.048
set pin_width 0.024
set pin_length 0.192
set band_start 2.0

set track [expr {int(ceil(($band_start - $track_offset) / $track_pitch))}]
foreach slot $slots {
  while 1 {
    set x [expr {$track_offset + $track * $track_pitch}]
    set phase [expr {fmod($x - $strap_offset + 10 * $strap_pitch, $strap_pitch)}]
    if {$phase > $strap_span + $clearance && $phase < $strap_pitch - $clearance} {
      break
    }
    incr track
  }
  lassign $slot north_bit south_bit
  if {$north_bit ne ""} {
    place_pin -pin_name $north_bit -layer $pin_layer_vertical -location [list $x [expr {$lane_height - $pin_length / 2}]] \
      -pin_size [list $pin_width $pin_length] -force_to_die_boundary
  }
  if {$south_bit ne ""} {
    place_pin -pin_name $south_bit -layer $pin_layer_vertical -location [list $x [expr {$pin_length / 2}]] \
      -pin_size [list $pin_width $pin_length] -force_to_die_boundary
  }
  incr track $pin_pitch_tracks
}
set band_end $x
puts [format "data pin band %.3f to %.3f um" $band_start $band_end]

# west pins: clock and reset at mid-height, register bus above, lane control and scan below
set west_step [expr {4 * $track_pitch}]
set middle [expr {$track_offset + round(($lane_height / 2 - $track_offset) / $track_pitch) * $track_pitch}]
proc west_pin {name y} {
  global pin_layer_horizontal pin_width pin_length
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list [expr {$pin_length / 2}] $y] \
    -pin_size [list $pin_length $pin_width] -force_to_die_boundary
}
west_pin dsp_clk $middle
west_pin dsp_rst_n [expr {$middle - $west_step}]

set y [expr {$middle + $west_step}]
foreach name [ports_matching cfg_*] {
  west_pin $name $y
  set y [expr {$y + $west_step}]
}
set y [expr {$middle - 2 * $west_step}]
foreach pattern {ctl_* scan_* test_mode} {
  foreach name [ports_matching $pattern] {
    west_pin $name $y
    set y [expr {$y - $west_step}]
  }
}

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin"
  }
}

# macros
# The capture buffer sits in the south-east corner with its pins facing west to the logic.
# The deskew buffer sits against the north edge just east of the pin band.
set capture [instances_of fakeram_256x64]
set deskew [instances_of fakeregfile_32x46]
if {[llength $capture] != 1 || [llength $deskew] != 1} {
  error "expected one capture and one deskew buffer"
}
# Both are placed with y on the 0.048 um M4 track grid: the SRAMs' pins are M4 shapes, and a
# macro off that grid by 12 nm left its pins between tracks, where detailed routing gave up.
set master [$capture getMaster]
set x [expr {$core_margin + floor(($core_width - [microns [$master getWidth]]) / $site_width) * $site_width}]
set y [expr {ceil($core_margin / $track_pitch) * $track_pitch}]
place_macro -macro_name [$capture getName] -location [list $x $y] -orientation R0 -exact

set master [$deskew getMaster]
set x [expr {$core_margin + ceil(($band_end + 5.0 - $core_margin) / $site_width) * $site_width}]
set y [expr {floor(($core_margin + $core_height - [microns [$master getHeight]]) / $track_pitch) * $track_pitch}]
place_macro -macro_name [$deskew getName] -location [list $x $y] -orientation R0 -exact

foreach inst [list $capture $deskew] {
  $inst setPlacementStatus FIRM
}
