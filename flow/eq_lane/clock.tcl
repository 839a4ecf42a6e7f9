# clock wires are estimated on M5, where the tree will run
set_wire_rc -clock -layer M5

# tree
# BUFx12 at every level, LVT like the registers. With the wires on M5 it keeps the edge at a
# register under 30 ps at SS with 20 registers a leaf, and the insertion delay near 210 ps.
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx12_ASAP7_75t_L}
set cts_pin_buffer BUFx12_ASAP7_75t_L
set cts_cluster_size 20
set cts_cluster_diameter 30

# Macros are clocked one tree level ahead of the registers beside them. Each hangs behind its
# own clock gate, whose delay is about one level, so the gate is fed two levels up.
set macro_clock_lead 2

# the gate in front of each macro drives its 25 fF clock pin alone
set macro_gate_cell ICGx4_ASAP7_75t_L
