set block_name $::env(BLOCK)
set stage 4_place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set database build/$block_name/$stage.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}

# floorplan targets of the specification
set targets {
  eq_lane {
    utilization 0.53
    top_layer M6
    supply_pin_layer M6
    data_pin_layers {M5}
    south {rx_sample* tx_dac* ft_sample_in* ft_dac_out* ft_sym_in* ft_txsym_out*}
    north {rx_sym* tx_sym* ft_sample_out* ft_dac_in* ft_sym_out* ft_txsym_in*}
    west {dsp_clk dsp_rst_n cfg_* ctl_* scan_* test_mode}
    middle {dsp_clk dsp_rst_n}
    pairs {
      {{ft_sample_out} {rx_sample_valid rx_sample}}
      {{rx_sym_valid rx_sym_info rx_sym} {ft_sym_in}}
      {{ft_dac_in} {tx_dac_valid tx_dac}}
      {{tx_sym_valid tx_sym_mark tx_sym} {ft_txsym_out}}
    }
    east_macro fakeram_256x64
  }
}
if {![dict exists $targets $block_name]} {
  puts "FAIL no floorplan targets for $block_name"
  exit 1
}
set target [dict get $targets $block_name]
source flow/$block_name/setup.tcl

if {![file exists $database]} {
  puts "FAIL $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set checked 0

proc check {condition message} {
  global failures checked
  incr checked
  if {![uplevel 1 [list expr $condition]]} {
    puts "FAIL $message"
    incr failures
  }
}

proc um {value} {
  global micron
  return [format %.3f [expr {double($value) / $micron}]]
}

# flow settings
check {$target_utilization == [dict get $target utilization]} "flow sizes the core for $target_utilization, not [dict get $target utilization]"
check {$max_routing_layer eq [dict get $target top_layer]} "flow routes up to $max_routing_layer, not [dict get $target top_layer]"
check {[lsearch -exact $grid_pin_layers [dict get $target supply_pin_layer]] >= 0 && [llength $grid_pin_layers] == 1} \
  "supply pins are set on $grid_pin_layers, not [dict get $target supply_pin_layer]"

# utilization: cells, taps and macros over the core
# Scan flops, the clock tree and later repairs grow the placed lane by up to about 30%, so
# before them it must lie between 53% / 1.3 and 53%.
# fill cells are left out, so that the routed lane is judged as sign-off judges it
set area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {$area + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
set limit [dict get $target utilization]
check {$utilization <= $limit && $utilization >= $limit / 1.3} \
  [format "utilization %.1f%% lies outside %.1f%% to %.1f%%" [expr {100 * $utilization}] [expr {100 * $limit / 1.3}] [expr {100 * $limit}]]
puts [format "utilization %.1f%%, core %s x %s um, die %s x %s um" [expr {100 * $utilization}] \
  [um [$core dx]] [um [$core dy]] [um [$die dx]] [um [$die dy]]]

# signal pins: one each, on its edge, on an allowed layer
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set edges {}
foreach side {south north west} {
  foreach pattern [dict get $target $side] {
    dict lappend edges $side $pattern
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  check {[llength $pins] == 1} "port $name has [llength $pins] pins"
  if {[llength $pins] != 1} {
    continue
  }
  set boxes [[lindex $pins 0] getBoxes]
  set box [lindex $boxes 0]
  set layer [$box getTechLayer]
  set side ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  check {$side ne ""} "port $name belongs to no edge"
  set on_edge [dict create \
    south [expr {[$box yMin] == [$die yMin]}] \
    north [expr {[$box yMax] == [$die yMax]}] \
    west [expr {[$box xMin] == [$die xMin]}]]
  if {$side ne ""} {
    check {[dict get $on_edge $side]} "port $name is not on the $side edge"
  }
  if {$side in {south north}} {
    check {[$layer getName] in [dict get $target data_pin_layers]} "port $name is on [$layer getName], not [dict get $target data_pin_layers]"
    check {[$box xMax] <= [$die xMin] + [$die dx] / 4} "port $name at x [um [$box xMin]] is outside the west band"
  }
  check {[$layer getRoutingLevel] <= $top_level} "port $name is on [$layer getName], above [dict get $target top_layer]"
  dict set pin_box $name $box
}

# clock and reset at mid-height
foreach name [dict get $target middle] {
  if {[dict exists $pin_box $name]} {
    set box [dict get $pin_box $name]
    set offset [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0)}]
    check {$offset <= 0.05 * [$die dy]} "port $name is [um $offset] um from mid-height"
  }
}

# north and south partners at one x
proc concatenation_bits {parts} {
  set bits {}
  foreach part [lreverse $parts] {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $part} {
        lappend found [list 0 $name]
      } elseif {[string first "$part\[" $name] == 0} {
        lappend found [list [string trim [string range $name [string length $part] end] {[]}] $name]
      }
    }
    lappend bits {*}[lmap bit [lsort -integer -index 0 $found] {lindex $bit 1}]
  }
  return $bits
}
foreach pair [dict get $target pairs] {
  lassign $pair north south
  set north_bits [concatenation_bits $north]
  set south_bits [concatenation_bits $south]
  check {[llength $north_bits] == [llength $south_bits] && [llength $north_bits] > 0} "partners $north and $south differ in width"
  foreach north_bit $north_bits south_bit $south_bits {
    if {[dict exists $pin_box $north_bit] && [dict exists $pin_box $south_bit]} {
      set north_box [dict get $pin_box $north_bit]
      set south_box [dict get $pin_box $south_bit]
      check {[$north_box xMin] == [$south_box xMin] && [$north_box xMax] == [$south_box xMax]} \
        "$north_bit at x [um [$north_box xMin]] and $south_bit at x [um [$south_box xMin]] are not aligned"
    }
  }
}

# supply pins
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  check {$net ne "NULL"} "no net $net_name"
  if {$net eq "NULL"} {
    continue
  }
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  check {$layers eq [list [dict get $target supply_pin_layer]]} "supply pins of $net_name are on {$layers}"
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set layer [$wire getTechLayer]
        check {[$layer getRoutingLevel] <= $top_level} "grid of $net_name uses [$layer getName]"
      }
    }
  }
}

# macros: R0, fixed, inside the core, apart, and no short rows beside them
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check {[llength $macros] > 0} "no macros found"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  check {[$inst getOrient] eq "R0"} "macro $name is [$inst getOrient], not R0"
  check {[$inst getPlacementStatus] in {FIRM LOCKED}} "macro $name is [$inst getPlacementStatus], not fixed"
  check {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
    "macro $name lies outside the core"
  foreach other $macros {
    if {$other ne $inst} {
      set other_box [$other getBBox]
      check {!([$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax])} \
        "macro $name overlaps [$other getName]"
    }
  }
  # a row shorter than 14 um beside a macro gets no tap
  foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}]] {
    check {$gap <= $macro_halo * $micron || $gap >= 14 * $micron} "macro $name leaves a [um $gap] um strip to the core edge"
  }
  if {[[$inst getMaster] getName] eq [dict get $target east_macro]} {
    check {[$core xMax] - [$box xMax] <= $macro_halo * $micron} "macro $name is [um [expr {[$core xMax] - [$box xMax]}]] um from the east edge"
  }
}

# keep-outs: no row, and no cell once legalized, within the halo of a macro
# Global placement leaves cells off their rows, so its database is held to the rows only.
proc within_halo {box macro_box halo} {
  return [expr {[$box xMin] < [$macro_box xMax] + $halo && [$macro_box xMin] - $halo < [$box xMax] &&
    [$box yMin] < [$macro_box yMax] + $halo && [$macro_box yMin] - $halo < [$box yMax]}]
}
set legalized [expr {![string match *gplace* $stage]}]
set halo [expr {round($macro_halo * $micron) - 1}]
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    check {![within_halo [$row getBBox] $box $halo]} "row [$row getName] enters the halo of [$inst getName]"
  }
  if {!$legalized} {
    continue
  }
  foreach cell [$block getInsts] {
    if {[$cell isPlaced] && ![[$cell getMaster] isBlock] && [within_halo [$cell getBBox] $box $halo]} {
      check 0 "cell [$cell getName] lies within the halo of [$inst getName]"
    }
  }
}

puts "$checked checks on $database, $failures failed"
if {$failures} {
  exit 1
}
