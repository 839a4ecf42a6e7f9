# clock wires are estimated on M5, where the tree will run
set_wire_rc -clock -layer M5
