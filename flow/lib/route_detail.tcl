source flow/lib/init.tcl
load_stage 5_1_grt 0
# a block may give its detailed route a thread count of its own
if {[info exists route_threads]} {
  set_thread_count $route_threads
}

detailed_route \
  -output_drc $out/reports/5_2_route.drc.rpt -output_maze $out/reports/5_2_route.maze.log \
  -droute_end_iter $route_iterations -verbose 1

# A marker left after the last iteration stops the flow here, unless the block keeps its
# markers for sign-off to list.
set violations [detailed_route_num_drvs]
puts "detailed route violations: $violations"
if {$violations > 0 && !([info exists route_markers_kept] && $route_markers_kept)} {
  save_stage 5_2_route_failed
  error "detailed route left $violations violations, see $out/reports/5_2_route.drc.rpt"
}

save_stage 5_2_route
