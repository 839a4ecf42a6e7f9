source flow/lib/init.tcl

read_physical_views
read_verilog $out/1_synth.v
link_design $design

# die, rows, tracks, macros and pins
source $block_dir/floorplan.tcl

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/lib/scan_swap.tcl

report_design_area
save_stage 2_floorplan
