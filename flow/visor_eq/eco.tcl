# margins of every timing repair round, at placement and in later ECOs
set setup_margin 0
set hold_margin 10
# Hold buffers a repair round may add, in percent of the cells. Scan links between the strip's
# gated branches want a buffer or two each, over 3,000 of them on 13,500 cells.
set hold_buffer_percent 60
# hold margin of the repair on the routed database, against extracted parasitics
set eco_hold_margin 5
# Setup margin of the same repair. The input delays hang on the register whose clock arrival is
# nearest the mean, and the stage's extraction and the sign-off's picked registers 9.2 ps apart
# (586.9 against 596.1 ps at SS), so scan_in[10] to lane 6 met by 1.3 ps in the second ECO pass
# and missed by 7.9 ps at sign-off.
set eco_setup_margin 10
# The repair on extracted parasitics is on. Hold repaired to +0.4 ps on global route parasitics
# came back as -33.2 ps at FF on the routed wires (top sign-off, third), and slews repaired with a
# quarter's margin on the global route's estimate reached 0.106 ns against the lanes' 0.08 ns. A
# tenth of margin on slew keeps the sign-off's own extraction from differing by a few percent.
set eco_repair 1
set eco_slew_margin 10
# Repeaters on nets that stay within the slew margin of their limit on the extracted wires after
# repair_design: cell, spacing of repeaters on a single-load net (um), distance of a repeater
# before any other pin (um), and the least limit (ps) for spaced repeaters. Both ECO passes of the
# fifth route left place4143/A at 0.373 ns against 0.32 ns (a 136 um net along the row channel)
# and u_lane0/cfg_wdata[11] at 0.096 ns against 0.08 ns; repair_design found these nets over its
# margin and added no buffer. In a trial of the second pass with them (ECO route, slew repeaters
# on the routed wires) they put in 7 repeaters, and the sign-off's electrical check passed.
set eco_slew_repeater {BUFx6f_ASAP7_75t_L 100 10 200}
# A trial of the stage on that routed top with a 5 ps hold margin added 12 slew and 161 hold
# buffers and left 1,241 markers after the incremental pass, where the lane left 93; the marker
# steps may therefore run through the whole schedule of route_eco.tcl.
set eco_route_steps 56
# The marker steps stop after six steps without fewer markers. The first ECO stage of release
# 1.1's development build held its last marker, an M5 wire end 69 nm above the keep-out's
# obstruction where the kit's spacing table asks 72 nm from a wide shape, through 14 steps and
# 31 minutes. The obstruction is not drawn, so the sign-off's DRC does not see such a marker.
set eco_route_patience 6
