# clock wires are estimated on M5, where the trunk and drops will run
set_wire_rc -clock -layer M5

# the platform gives the supply layers above M7 no resistance, which stops grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# trees of the top's own registers, and the trunk's buffers
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx12_ASAP7_75t_L}
set cts_pin_buffer BUFx12_ASAP7_75t_L
set cts_trunk_buffer BUFx24_ASAP7_75t_SL
set cts_strip_buffer BUFx24_ASAP7_75t_SL
set cts_cluster_size 20
set cts_cluster_diameter 30
set cts_extra {}

# light loads of the tree: gate roots and leaves of at most cts_light_leaf_max registers
set cts_light_buffer BUFx4_ASAP7_75t_L
set cts_light_leaf_max 8

# the strip's delay chain, which brings its registers level with the lanes' registers
set cts_delay_buffer BUFx4_ASAP7_75t_L
set cts_chain_max 24

# delay cells behind the AFE sample inputs, at most hold_pad_max a port
set hold_pad_ports {afe_rx_data*}
set hold_pad_cell HB4xp67_ASAP7_75t_L
set hold_pad_max 3
