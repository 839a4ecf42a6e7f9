# The repair again on the first pass's routed and extracted database. The first pass routes its
# new nets after repairing them on placement estimates, and on the top those wires left hold
# misses of up to 13 ps that the first pass had repaired.
set eco_input 5_3_eco
set eco_stage 5_4_eco
source flow/lib/route_eco.tcl
