set design eq_lane
set rtl_files [lsort [glob rtl/lane/*.sv]]
set macros {fakeram_256x64 fakeregfile_32x46}
set sdc_file constraints/eq_lane_func.sdc
set threads 4

# synthesis
set clock_period 1176.5
set clock_gate_min_flops 8

# floorplan
set target_utilization 0.53
set core_margin 0.540
set macro_halo 2.0
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_pitch_tracks 3

# Cell area grows from synthesis to the routed lane. The floorplan adds the scan flops
# exactly, and this factor covers repair, the clock tree and hold buffers, which grew
# ASAP7 blocks by 8 to 24%.
set cell_growth 1.15

# power grid
set grid_pin_layers {M6}
set grid_rails {M1 M2}
set grid_straps {
  {-layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300}
  {-layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6}}
set macro_grid_connects {{M4 M5}}

# routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# placement
set place_density 0.60
