source flow/lib/init.tcl
set ::clock_tree_built 1
load_stage 5_cts
foreach port $free_in_repair {
  unset_case_analysis [get_ports $port]
}

foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
pin_access
global_route -congestion_iterations 100 -congestion_report_file $out/reports/5_1_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

# Repair with global route parasitics. A block that sets route_incremental 0 repairs without the
# incremental global route and routes afresh after it: at the top, the incremental route crashed
# in pin access (signal 11) on the cells that detailed placement moved.
set incremental [expr {![info exists route_incremental] || $route_incremental}]
if {$incremental} {
  global_route -start_incremental
} else {
  # The global route's parasitics are read back from a file, and the nets that the repair
  # changes fall back to placement estimates until the route afresh below. Left to the router,
  # each repair move rerouted its nets over the whole die's grid, and then every net near any
  # overflow that it made: at the top, hold repair of 116 endpoints had not ended in 20 minutes.
  estimate_parasitics -global_routing -spef_file $out/5_1_grt.estimate.spef
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $out/5_1_grt.estimate_$corner.spef
  }
}

# More delay cells behind the ports whose loads span a tree, now that the routed clock's spread is
# known. In the gated top the RX FIFO words' arrivals spread wider at global route than in the
# tree stage, and hold repair found 475 storage data inputs to mend one by one.
source $block_dir/clock.tcl
if {[info exists hold_pad_ports]} {
  set hold_margin $route_hold_margin
  # the legalizer places each new cell, and it starts with a placement of its own
  detailed_placement
  source flow/lib/hold_pad.tcl
  if {$incremental} {
    estimate_parasitics -global_routing
  }
  report_stage 5_1_grt_after_pads
}

# A block's slew margin allows for routed wires that run longer than the global route's
if {[info exists route_slew_margin]} {
  repair_electrical -slew_margin $route_slew_margin
} else {
  repair_electrical
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
if {![info exists route_hold_repair] || $route_hold_repair} {
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
}
detailed_placement
check_placement -verbose

# The route afresh runs in a session of its own, since the parasitics read back from the file
# would stand over its estimates: in one session the route read -785.1 ps of setup and -330.1 ps
# of hold, on nets that the repair had split.
if {!$incremental} {
  save_stage 5_1_grt_repair
  exec openroad -no_init -exit flow/lib/route_global_afresh.tcl >@ stdout 2>@ stderr
  exit
}
global_route -end_incremental -congestion_report_file $out/reports/5_1_grt.congestion_repair.rpt
estimate_parasitics -global_routing

save_stage 5_1_grt
report_stage 5_1_grt
report_clock_latency -scenes slow -digits 1
report_clock_latency -scenes fast -digits 1
