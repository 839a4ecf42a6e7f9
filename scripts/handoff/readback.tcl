source flow/lib/platform.tcl

set design $::env(BLOCK)
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set report $::env(REPORT)

# the level's own views, the kit's cells, and the lane's model below the top
set netlist $handoff/netlist/$design.v
set parasitics $handoff/spef/$design.spef
set constraints $handoff/sdc/${design}_${mode}_$corner.sdc
if {$design eq "visor_eq"} {
  set models [list $handoff/lib/eq_lane_$corner.lib]
} else {
  set models [lmap macro {fakeram_256x64 fakeregfile_32x46} { macro_lib $macro }]
}
foreach file [concat $netlist $parasitics $constraints $models] {
  if {![file readable $file]} {
    error "missing view $file"
  }
}

foreach lib [cell_libs $corner] {
  read_liberty $lib
}
foreach model $models {
  read_liberty $model
}
read_verilog $netlist
link_design $design
read_spef $parasitics
read_sdc $constraints
source scripts/flat_timing/clock_gates.tcl
release_clock_gates $mode

# Every driver whose net has a load must carry parasitics. Unread inputs and the clock tree's
# dummy loads drive nothing and are listed without any.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set partial 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[string match "Found * partially unannotated drivers." $name]} {
    set partial 1
    continue
  }
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name not found"
  }
  set loads 0
  if {[llength $net] && $net ne "NULL"} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  }
  if {$partial || $loads} {
    incr unannotated
    puts "no parasitics: $name"
  }
}

set out [open $report w]
puts $out "design $design"
puts $out "mode $mode"
puts $out "corner $corner"
puts $out "unannotated_loads $unannotated"
puts $out [format "setup_wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $out [format "hold_wns_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
foreach side {max min} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  puts $out [format "worst_%s %s -> %s" $side \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
report_checks -path_delay max -sort_by_slack -format full_clock_expanded -digits 1 > $report.max.rpt
report_checks -path_delay min -sort_by_slack -format full_clock_expanded -digits 1 > $report.min.rpt
puts "read-back written to $report"
