source flow/lib/init.tcl
set ::clock_tree_built 1
load_stage 5_1_grt_repair
foreach port $free_in_repair {
  unset_case_analysis [get_ports $port]
}

foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
pin_access
global_route -congestion_iterations 100 -congestion_report_file $out/reports/5_1_grt.congestion_repair.rpt
estimate_parasitics -global_routing

save_stage 5_1_grt
report_stage 5_1_grt
report_clock_latency -scenes slow -digits 1
report_clock_latency -scenes fast -digits 1
