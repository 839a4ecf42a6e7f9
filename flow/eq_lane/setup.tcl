set design eq_lane
set rtl_files [concat rtl/common/clock_gate.sv [lsort [glob rtl/lane/*.sv]]]
set macros {fakeram_256x64 fakeregfile_32x46}
set sdc_file constraints/eq_lane_func.sdc
set threads 8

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
# exactly, and this factor covers repair, the clock tree and hold buffers. The first routed
# lane grew from 3,456.6 um2 (synthesis and scan) to 3,490.8 um2, since timing closed at
# placement with little repair.
set cell_growth 1.01

# Release 1.1 holds release 1.0's lane, so that the block keeps its outline. Its clock gates take
# the enable multiplexers out, and the netlist derives a lane of 130.734 x 61.830 um, but the
# first gated lane grew 7.2% from synthesis to routing (hold buffers and gate clones) and reached
# 55.2% there, so release 1.0's lane brings it back to about 53%.
set lane_outline {133.056 63.450}

# power grid
set grid_pin_layers {M6}
set grid_rails {M1 M2}
set grid_straps {
  {-layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300}
  {-layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6}}
# The SRAMs get M5 straps of their own at 1.08 um, so that each M4 supply bar is joined about
# five times and not once by a core strap. Their grid halo is zero and the core straps run up
# to the macro edge, since the placement halo already keeps cells off.
set macro_grid_straps {
  {-layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.8}
}
set macro_grid_connects {{M4 M5} {M5 M6}}
set macro_grid_halo 0.0

# routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# placement
set place_density 0.60

# clock tree and routing repair
# The scan enable stays free in repair, so that shift paths get hold repair too.
set free_in_repair {scan_en}

# scan: the enable, and each chain's scan-in and scan-out ports and the clocks of its flops
set scan_enable scan_en
set scan_chains {
  {scan_in scan_out dsp_clk}
}

# views: the transition budget of the data inputs in ps, fastest and slowest, which the top
# delivers at every lane pin
set view_input_transition {10 80}
# the clock pin's transition in ps at each corner, the median of the top's tree at the eight
# lane pins (19.6 to 33.0 ps at FF, 24.0 to 37.3 ps at SS)
set view_clock_transition {fast 28 typical 28 slow 32}

# global route: the platform's reserve on every layer
set route_adjustments {M2-M6 0.25}

# Hold is repaired at global route to a wider margin than in placement, because extraction
# took 4 ps from the estimate and flat timing at the top takes 4 to 6 ps more.
set route_hold_margin 15

# detailed route
set route_iterations 64

# finish
# Decap cells carry first-metal shapes that can meet routed wires, so only plain fill is used,
# in every threshold flavor, since a gap takes the implant of the cells beside it.
set fill_cells {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
}
set macros_without_layout {fakeram_256x64 fakeregfile_32x46}
