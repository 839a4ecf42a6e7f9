source flow/lib/init.tcl
read_timing_views
read_db $out/$::env(STAGE).odb
set report [open $out/reports/checks.rpt w]
set failures 0

proc fail {message} {
  global failures report
  puts $report "FAIL $message"
  puts "FAIL $message"
  incr failures
}

proc warnings_in {text} {
  return [lsearch -all -inline -regexp [split $text \n] {\[(WARNING|ERROR) }]
}

# every name in the SDC finds an object
utl::teeStringBegin
read_sdc $sdc_file
foreach line [warnings_in [utl::teeStringEnd]] {
  fail "sdc: $line"
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# every endpoint is constrained
utl::teeStringBegin
check_setup -verbose
set setup_text [utl::teeStringEnd]
foreach line [split $setup_text \n] {
  if {[string trim $line] ne ""} {
    fail "check_setup: $line"
  }
}

# macros: placed and fixed, on the grid, inside the core, apart
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend placed_macros $inst
}

# supplies: every supply pin on its net, and each net a connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
# Cells off their rows after global placement touch no rail yet, so there only the fixed
# instances (macros and taps) are held to the grid.
set grid_args {}
if {[string match *gplace* $::env(STAGE)]} {
  set grid_args -floorplanning
}
foreach net {VDD VSS} {
  utl::teeStringBegin
  set status [catch {check_power_grid -net $net {*}$grid_args} message]
  set grid_text [utl::teeStringEnd]
  if {$status} {
    fail "grid $net: $message"
  }
  foreach line [warnings_in $grid_text] {
    fail "grid $net: $line"
  }
}

puts $report "macros checked: [llength $placed_macros]"
puts $report "failures: $failures"
close $report
if {$failures} {
  puts "checks of $::env(STAGE): $failures failures"
  exit 1
}
puts "checks of $::env(STAGE): clean"
