# Flat timing of the top with its eight lanes: the top's netlist and the lane's netlist, each
# lane instance with the lane's own extracted parasitics, one corner and one mode a session.
source flow/lib/platform.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set lane_netlist $::env(LANE_NETLIST)
set lane_spef $::env(LANE_SPEF)
set report $::env(REPORT)

set sdc constraints/visor_eq_$mode.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
foreach file [list $top_netlist $top_spef $lane_netlist $lane_spef $sdc] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

foreach lib [cell_libs $corner] {
  read_liberty $lib
}
foreach macro {fakeram_256x64 fakeregfile_32x46} {
  read_liberty [macro_lib $macro]
}

read_verilog $lane_netlist
read_verilog $top_netlist
link_design visor_eq

set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == eq_lane" *] { get_full_name $cell }]]
if {[llength $lanes] != 8} {
  error "expected 8 eq_lane instances, found [llength $lanes]"
}
read_spef $top_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}

# The clock gates are released before the constraints are read, since the input and output
# delays count from the mean clock arrival of every register, the gated ones included, as the
# sign-off counts it in both modes.
set ::clock_tree_built 1
source scripts/flat_timing/clock_gates.tcl
release_clock_gates $mode
read_sdc $sdc
set_propagated_clock [all_clocks]
# The lane's SRAM views are typical only, and the lane's own constraints give their delays a
# wider derate, which holds here too.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]

set out [open $report w]
puts $out "corner $corner"
puts $out "mode $mode"
puts $out "lanes [llength $lanes]"
puts $out [format "setup_wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $out [format "setup_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $out [format "hold_wns_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $out [format "hold_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]

# worst path through each lane port group, for each lane
set groups {
  rx_sample rx_sample* ft_sample_in ft_sample_in* ft_sample_out ft_sample_out*
  tx_dac tx_dac* ft_dac_in ft_dac_in* ft_dac_out ft_dac_out*
  rx_sym rx_sym* ft_sym_in ft_sym_in* ft_sym_out ft_sym_out*
  tx_sym tx_sym* ft_txsym_in ft_txsym_in* ft_txsym_out ft_txsym_out*
  cfg_in {cfg_req cfg_we cfg_addr* cfg_wdata*} cfg_out {cfg_ack cfg_err cfg_rdata*}
  ctl_in {ctl_run ctl_restart ctl_freeze ctl_data_arm ctl_target* ctl_force_data ctl_capture_start ctl_deskew*}
  ctl_out {ctl_locked ctl_frozen ctl_data_mode ctl_capture_busy ctl_marker ctl_frame*}
  reset dsp_rst_n scan {scan_in scan_out}
}
set visible [dict create max {} min {}]
foreach lane $lanes {
  foreach {group patterns} $groups {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $lane/$pattern]
    }
    if {![llength $pins]} {
      error "no pins of $lane for $group"
    }
    foreach side {max min} {
      set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
      if {![llength $paths]} {
        puts $out "boundary $lane $group $side unconstrained"
        continue
      }
      set path [lindex $paths 0]
      dict lappend visible $side [$path slack]
      puts $out [format "boundary %s %s %s %.1f %s %s" $lane $group $side \
        [expr {[$path slack] * 1e12}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

# The top's read-back times the lanes by their views, so it sees the paths that end outside the
# lanes and those that cross a lane's boundary, and none that stays inside one lane.
foreach {side name} {max top_setup_wns_ps min top_hold_wns_ps} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set inside 0
    foreach lane $lanes {
      if {[string first $lane/ $endpoint] == 0} {
        set inside 1
      }
    }
    if {!$inside} {
      dict lappend visible $side [$path slack]
      break
    }
  }
  puts $out [format "%s %.1f" $name [expr {[tcl::mathfunc::min {*}[dict get $visible $side]] * 1e12}]]
}
close $out

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report.max.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report.min.rpt
puts "flat timing written to $report"
