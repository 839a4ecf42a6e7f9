# clock wires are estimated on M5, where the trunk and drops will run
set_wire_rc -clock -layer M5

# the platform gives the supply layers above M7 no resistance, which stops grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
