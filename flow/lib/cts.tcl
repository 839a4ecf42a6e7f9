source flow/lib/init.tcl
load_stage 4_place

# load_stage reads the clock settings inside a procedure, so the tree's are read again here
source $block_dir/clock.tcl

# a block with a designed tree gives it in clock_tree.tcl
if {[file exists $block_dir/clock_tree.tcl]} {
  source $block_dir/clock_tree.tcl
} else {
  source flow/lib/clock_tree.tcl
}
detailed_placement
estimate_parasitics -placement

foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1 > $out/reports/5_cts.$corner.latency.rpt
}

# port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $sdc_file
foreach port $free_in_repair {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 5_cts
report_stage 5_cts
