set design visor_eq
set rtl_files [concat [lsort [glob -nocomplain rtl/common/*.sv]] [lsort [glob rtl/top/*.sv]]]
set macros {eq_lane}
set sdc_file constraints/visor_eq_func.sdc
set threads 8

# The lanes are one hardened block. Its abstract and a Liberty model for each corner come from the
# routed lane's own flow, and until then from lane_views.tcl, which names its source in every log.
# macro_lib gives each corner being read its own lane model.
set lane_views $out/lane
if {[info procs platform_macro_lef] eq ""} {
  rename macro_lef platform_macro_lef
  rename macro_lib platform_macro_lib
}

proc macro_lef {name} {
  if {$name ne "eq_lane"} {
    return [platform_macro_lef $name]
  }
  return $::lane_views/eq_lane.lef
}

proc macro_lib {name} {
  if {$name ne "eq_lane"} {
    return [platform_macro_lib $name]
  }
  set corner slow
  if {[info exists ::corner]} {
    set corner $::corner
  }
  return $::lane_views/eq_lane_$corner.lib
}

if {[file exists $lane_views/source_slow.txt]} {
  set record [open $lane_views/source_slow.txt]
  puts "eq_lane views: [string trim [read $record]]"
  close $record
}

# synthesis
set clock_period 1176.5
set clock_gate_min_flops 8
# Synchronous resets as gates at the flop inputs: abc folded one into the RX FIFO's next-state
# logic, and the four-state simulation of the top never saw that flop leave reset. The lane's
# resets came out clean, and its netlist is kept as signed off.
set reset_gates 1

# floorplan, in um
set west_margin 6.0
set east_margin 6.0
# The strip leaves a band of 14.7 um above the keep-out, 13.6 um above its routing halo,
# through which the strip's east-west nets and lane 3's south pins pass. At 10 um, global
# routing overflowed there.
set south_strip_min 49.0
set north_margin 10.0
set channel_max 12.0
set keepout_size {45.0 35.0}
set keepout_routing_halo 1.08
set macro_halo 1.08
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_pitch_tracks 3

# power grid: M7 straps reach the lanes' M6 supply pins, M8 and M9 carry the mesh to the bumps
# The core's M7 pitch leaves a pair in every column channel (10.58 um between the lanes' grid
# halos), and M8 at 5.4 um puts both rails over the row channel. Wide M8 needs 1 um spacing.
set grid_pin_layers {M9}
set grid_rails {M1 M2}
set grid_straps {
  {-layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.5}
  {-layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5}
  {-layer M7 -width 0.544 -spacing 0.096 -pitch 9.0 -offset 1.0}
  {-layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0}
  {-layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset 3.0}
}
# pdngen's own via arrays between M6 and M7 stand closer than the V6 spacing rule, and those
# between M8 and M9 break the GDS wire check, so both get an explicit cut pitch
set grid_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7 -cut_pitch {0.34 0.08}} {M7 M8} {M8 M9 -cut_pitch 0.114}}

# Each lane gets its own M7 straps at 10.8 um, with a pair astride its middle. The lanes' grid
# halo is half their row halo: at the full halo the core's M5 straps stopped short of the first
# rail beside each lane, and the row channel's cells hung on the column channels alone.
set macro_grid_halo 0.54
set macro_grid_straps {{-layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset middle}}
set macro_grid_connects {{M6 M7 -cut_pitch {0.34 0.08}} {M7 M8}}

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# placement
set place_density 0.60

# scan: the enable, a chain for the top's own flops of each clock, and a chain through each lane,
# which the RTL joins to its ports
set scan_enable scan_en
set scan_chains {
  {scan_in[0] scan_out[0] dsp_clk}
  {scan_in[1] scan_out[1] afe_rx_clk}
  {scan_in[2] scan_out[2] afe_tx_clk}
  {scan_in[3] scan_out[3] apb_clk}
}
set scan_block_chains {}
for {set lane 0} {$lane < 8} {incr lane} {
  set chain [expr {4 + $lane}]
  lappend scan_block_chains [list scan_in\[$chain\] scan_out\[$chain\] u_lane$lane/scan_in u_lane$lane/scan_out]
}

# Flops above the strip hang on the trunk's drops, not on the strip's tree, so they end their
# chain behind a lockup latch.
set scan_split_above_blocks 1

# Each clock branch, cut into parts of a leaf cluster, is a run of its own in the chain. Stitched
# over all of a clock's flops, the chain crossed between the RX FIFO's gated storage words at
# almost every flop, and global route found 520 hold misses of up to -79.5 ps on those scan
# inputs. Runs of whole branches took 650 hold buffers in the tree stage against 2,970, but 63%
# more scan wire. The lane keeps the plain order: there the runs took 25% fewer hold buffers,
# but its held outline would then fall below 53%.
set scan_branch_runs 20

# clock tree and routing repair
# The scan enable stays free in repair, so that shift paths get hold repair too. The test mode
# is released for electrical repair alone: held at 0, its net to the eight lanes went unbuffered
# and reached 1.6 ns of slew at their pins.
set free_in_repair {scan_en}
set held_in_repair {test_mode 0}

# Global route keeps the platform's reserve on M2 and M3 only. Every strip wire that passes the
# keep-out runs in the band above it, 13.6 um high, and the gated tree's nets need M4 to M7 there
# too. With the reserve on every layer, global route sent clock nets round the south lane, up to
# 350 um, and hold read -135.5 ps before repair; without it on M4 to M7, -27.1 ps, with the
# band's M4 and M6 at 63% and 64% of their tracks.
set route_adjustments {M2-M3 0.25 M4-M7 0.0}
set route_hold_margin 10
# Register-bus pins of lanes 6 and 7 routed at up to 120 ps against the lanes' 80 ps limit
# after repair to the global route's estimate, so that repair aims a quarter lower.
set route_slew_margin 25
# The incremental global route of the repair crashed in pin access (signal 11) once detailed
# placement had moved the repaired cells, twice at the same step, so the top routes afresh.
set route_incremental 0

# Detailed route: iterations 0 to 4 take about an hour at 14 threads. In release 1.1's
# development build they left 59 markers, and the router's own later iterations took 25 to 35
# minutes each on one window, 140 minutes for 59 to 3 markers. The markers go instead to the
# ECO stage's marker steps, which took 4 to 10 minutes a step on that build. The last iteration
# is numbered here, as the router counts from 0. Any marker still left is kept for sign-off.
set route_iterations 4
set route_markers_kept 1
# The top's detailed route took 3 h 14 min at 8 threads, its first four iterations 2 h 12 min at
# 6.5 to 6.6 CPU hours per elapsed hour. The detailed route and the ECO stage take 14 of the
# machine's 15 cores; the stages before keep 8, so that they repeat as before.
set route_threads 14

# finish
set fill_cells {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
}
# the lanes' SRAMs have no drawn layout in the kit
set macros_without_layout {fakeram_256x64 fakeregfile_32x46}
set block_gds_files {build/eq_lane/6_final.gds}
