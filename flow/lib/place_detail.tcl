source flow/lib/init.tcl
load_stage 4_2_repair

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# supply wiring hides the cells
save_image -resolution 0.08 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/reports/place.png
save_stage 4_place
report_stage 4_place
