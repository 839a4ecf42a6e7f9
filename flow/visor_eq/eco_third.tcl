# Edits of the top's third ECO stage, on the routed database of the second ECO stage (5_4_eco).
# They name that database's cells, which come out the same from run to run at the flow's fixed
# thread counts; a cell that is missing or not as an edit expects stops the stage
# (flow/lib/eco_edit.tcl). The figures below are from the sign-off of 71136bf's layout.
source flow/lib/eco_edit.tcl
set eco_cell BUFx6f_ASAP7_75t_L
set prefix eco_5_5_edit
set db_block [ord::get_db_block]

# 1. The credit path of port 0, from pcs_tx_valid[0] to g_tx[0].u_tx_credit.tx_ready, missed
# setup by 45.2 ps at SS. Its AND gate stands by the port in the north band and its loads (the
# next state of tx_ready and the transfer register) in the south strip. Its five buffers stood
# on a line at x = 220 um, over lanes 2 and 3, whose abstract blocks M1 to M6, so that the wires
# between them ran east to the channel between columns 1 and 2 and back: 195 um of M2 and M3
# for 69 um between place3511 and wire7250 (131 ps), 192 um of M2 to M4 for 66 um between the
# second ECO stage's repeater and the first's in the strip (165 ps), and two repeaters stood
# side by side.
# The chain comes out, and three repeaters take its place down the channel that its wires used:
# in the north band, in the row channel and in the south strip.
lassign [eco_box u_lane2] - north_y1 column1_x2 north_y2
lassign [eco_box u_lane4] column2_x1
lassign [eco_box u_lane3] - south_y1 - south_y2
set core [$db_block getCoreArea]
set core_y2 [expr {[$core yMax] / double([$db_block getDbUnitsPerMicron])}]
set channel_x [expr {($column1_x2 + $column2_x1) / 2.0}]
eco_rebuffer_chain {place3511 wire7250 eco_5_3_slew8275 eco_5_4_slew8361 eco_5_3_slew8276} $eco_cell \
  [list [list $channel_x [expr {($north_y2 + $core_y2) / 2.0}]] \
    [list $channel_x [expr {($south_y2 + $north_y1) / 2.0}]] \
    [list $channel_x [expr {$south_y1 - 3.0}]]] $prefix

# 2. The slew of 0.450 ns at FF (0.32 ns allowed) at twelve repeaters of the second ECO stage.
# They stand together west of the PLL keep-out, on the scan enable net of wire7511, which stands
# 94 um east of them and takes the wire round the keep-out; the first ECO stage's twelve
# repeaters in their place read 0.40 ns, since each of them was put in for one pin. One repeater
# now drives the twelve, and one east of the keep-out drives it, so that the wire round the
# keep-out carries a single load.
set group {}
foreach number {8349 8350 8351 8352 8353 8354 8355 8356 8357 8358 8359 8360} {
  lappend group [eco_pin [[eco_inst eco_5_4_slew$number BUFx6f_ASAP7_75t_L] findITerm A]]
}
set group_net [eco_net eco_5_4_slew8349 A]
if {[eco_driver $group_net] ne "wire7511"} {
  error "eco edit: eco_5_4_slew8349 is not on the net of wire7511"
}
set xs {}
set ys {}
foreach pin $group {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  lappend xs [expr {$x / double([$db_block getDbUnitsPerMicron])}]
  lappend ys [expr {$y / double([$db_block getDbUnitsPerMicron])}]
}
set group_point [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
set keepout_x2 0
foreach obstruction [$db_block getObstructions] {
  set keepout_x2 [expr {max($keepout_x2, [[$obstruction getBBox] xMax] / double([$db_block getDbUnitsPerMicron]))}]
}
lassign [[[eco_inst wire7511] findITerm Y] getAvgXY] found driver_x driver_y
set group_buffer [eco_buffer $group $eco_cell $group_point $prefix]
eco_buffer [list [eco_pin [[eco_inst $group_buffer] findITerm A]]] $eco_cell \
  [list [expr {$keepout_x2 + 2.0}] [expr {$driver_y / double([$db_block getDbUnitsPerMicron])}]] $prefix

# 3. The one marker that the second ECO stage's route left, M2 spacing at 131.969 24.840 um,
# stood where net7015, which runs from wire7016 east of the keep-out to wire7015 west of it over
# the keep-out's north edge, comes down M3 on the last track before the obstruction's west edge,
# and its M2 pad stands 13 nm from the obstruction. Routed again in place, the net came down the
# same track with the same marker. wire7015 moves 4 um west, so that the wire comes down clear
# of the obstruction.
lassign [[eco_inst wire7015 BUFx4f_ASAP7_75t_L] getLocation] x y
eco_move wire7015 [list [expr {$x / double([$db_block getDbUnitsPerMicron]) - 4.0}] \
  [expr {$y / double([$db_block getDbUnitsPerMicron])}]]
