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
set cts_light_leaf_max 10

# the strip's delay chain, which brings its registers level with the lanes' registers
set cts_delay_buffer BUFx4_ASAP7_75t_L
set cts_chain_max 24

# Spread of the RX FIFO words' clock gates at SS on global routes, and the delay of one delay buffer
# at a gate's clock input, from the strip's chain steps at SS. A BUFx2 gives about a BUFx4's delay
# there for half its internal energy.
set rx_word_spread 40
set rx_word_step 26
set rx_word_buffer BUFx2_ASAP7_75t_L
set tx_port_spread 40

# delay cells behind the AFE sample inputs and the transmit symbol inputs, at most hold_pad_max a
# port
set hold_pad_ports {afe_rx_data* pcs_tx_sym* pcs_tx_mark*}
# The transmit symbol registers hang on the margin's delay chains, which are balanced to the lanes
# at SS and arrive about 70 ps after the port registers' mean at FF. Their hold lost 33 ps from
# the tree stage's estimate to the routed wires and 11.6 ps more to the sign-off's choice of the
# mean's register, so the ECO stages left -18.6 ps at FF (0020519). Their inputs are padded to
# 40 ps more than the repair margin, which their setup slack of about 0.5 ns at SS allows.
set hold_pad_extra {pcs_tx_sym* 40 pcs_tx_mark* 40}
set hold_pad_cell HB4xp67_ASAP7_75t_L
set hold_pad_max 3

# pcs_tx_valid starts the credit path to tx_ready, the top's tightest setup path, and also feeds
# the transfer registers on short paths. A hold buffer that the tree stage put on the port's own
# net (an HB4, 80.8 ps at SS) left -76.7 ps of setup at global route, where the same port's hold
# slack was 91 ps or more at FF. Hold repair leaves that net alone and buffers the short paths'
# own loads. The net kept is the one behind the port's input buffer, from the tree stage on: the
# placement stage buffers the port and repairs the net as it does any other.
proc keep_port_nets {pattern} {
  set db_block [ord::get_db_block]
  if {$db_block eq "NULL" || [$db_block findNet clknet_strip] eq "NULL"} {
    return
  }
  foreach bterm [$db_block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set loads [expr {[$bterm getNet] eq "NULL" ? {} : [[$bterm getNet] getITerms]}]
    set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
    if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
      error "port [$bterm getName] should drive its input buffer alone"
    }
    set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
  }
}
keep_port_nets pcs_tx_valid*
