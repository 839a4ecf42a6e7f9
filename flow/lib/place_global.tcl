source flow/lib/init.tcl
load_stage 3_pdn

buffer_ports
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
source flow/lib/scan_stitch.tcl

save_stage 4_1_gplace
report_stage 4_1_gplace
