# A third ECO stage for a block that has edits of its own on its routed database
# (flow/BLOCK/eco_third.tcl): the edits stand in place of the repair, and the stage routes and
# extracts them as the ECO stages route a repair (flow/lib/route_eco.tcl).
set eco_input 5_4_eco
set eco_stage 5_5_eco
set eco_edits eco_third.tcl
source flow/lib/route_eco.tcl
