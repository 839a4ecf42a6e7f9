source flow/lib/init.tcl
load_stage 4_1_gplace

repair_tie_fanout -separation 1.0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1.0 [lindex $tie_high 0]/[lindex $tie_high 1]
estimate_parasitics -placement
repair_electrical
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
estimate_parasitics -placement

save_stage 4_2_repair
report_stage 4_2_repair
