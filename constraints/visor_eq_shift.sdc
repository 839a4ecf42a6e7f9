# clocks, each port carrying its own scan clock
create_clock -name dsp_clk -period 10000 [get_ports dsp_clk]
create_clock -name afe_rx_clk -period 10000 [get_ports afe_rx_clk]
create_clock -name afe_tx_clk -period 10000 [get_ports afe_tx_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# scan flops take the chain and clock gates stay open
set_case_analysis 1 [get_ports scan_en]
# reset pins drive the resets directly, past their synchronizers
set_case_analysis 1 [get_ports test_mode]
# The tester holds every reset pin deasserted while it shifts, as the scan section of the
# interface states. In test mode a reset pin reaches apb_pready and the synchronizers'
# asynchronous flops through logic outside the chains, which shifting does not use.
set_case_analysis 1 [get_ports {dsp_rst_n afe_rx_rst_n afe_tx_rst_n apb_presetn}]

# on-chip variation, the lanes included, since their views come from their own layout
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

proc registers_of {clock pattern} {
  set found {}
  foreach cell [all_registers -cells -clock $clock] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no $clock register matches $pattern"
  }
  return $found
}

proc port_delay {outside ports} {
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max 5000 $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max 5000 $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# dsp_clk: pcs neighbors, reset, chain 0 and the lanes' chains 4 to 11
set dsp_ports {pcs_* dsp_rst_n scan_in[0] scan_out[0]}
for {set chain 4} {$chain < 12} {incr chain} {
  lappend dsp_ports scan_in\[$chain\] scan_out\[$chain\]
}
port_delay [at_mean_arrival dsp_clk] $dsp_ports

# dsp_clk: crossings in
set dsp_first_stages [registers_of dsp_clk *first_stage*]
# Gray pointers, clear handshakes, the overflow toggle and the register request enter through
# two-stage synchronizers, whose first stage only needs the source to settle within a dsp period.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks {afe_rx_clk afe_tx_clk apb_clk}] -to $dsp_first_stages
set_false_path -hold -from [get_clocks {afe_rx_clk afe_tx_clk apb_clk}] -to $dsp_first_stages
set rx_storage [registers_of afe_rx_clk *storage*]
# RX FIFO words are read one synchronized write pointer after they were written, so they are stable
# for at least two dsp periods when the read register takes them.
set_max_delay 1176 -ignore_clock_latency -from $rx_storage -to [get_clocks dsp_clk]
set_false_path -hold -from $rx_storage -to [get_clocks dsp_clk]
set access_registers [registers_of dsp_clk *u_bank_dsp.access_*]
# The APB side holds address, direction, write data and tag from request to acknowledge, and the
# dsp side takes them only after the request has passed its synchronizer.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks apb_clk] -to $access_registers
set_false_path -hold -from [get_clocks apb_clk] -to $access_registers

# afe_rx_clk: AFE samples, reset and chain 1
port_delay [at_mean_arrival afe_rx_clk] {afe_rx_data* afe_rx_rst_n scan_in[1] scan_out[1]}

# afe_rx_clk: crossings in
set afe_rx_first_stages [registers_of afe_rx_clk *first_stage*]
# the RX FIFO's read pointer and clear handshake enter through two-stage synchronizers
set_max_delay 1176 -ignore_clock_latency -from [get_clocks {dsp_clk afe_tx_clk apb_clk}] -to $afe_rx_first_stages
set_false_path -hold -from [get_clocks {dsp_clk afe_tx_clk apb_clk}] -to $afe_rx_first_stages

# afe_tx_clk: DAC words, reset and chain 2
port_delay [at_mean_arrival afe_tx_clk] {afe_tx_data* afe_tx_rst_n scan_in[2] scan_out[2]}

# afe_tx_clk: crossings in
set afe_tx_first_stages [registers_of afe_tx_clk *first_stage*]
# the TX FIFOs' write pointers and clear handshakes enter through two-stage synchronizers
set_max_delay 1176 -ignore_clock_latency -from [get_clocks {dsp_clk afe_rx_clk apb_clk}] -to $afe_tx_first_stages
set_false_path -hold -from [get_clocks {dsp_clk afe_rx_clk apb_clk}] -to $afe_tx_first_stages
set tx_storage [registers_of dsp_clk *storage*]
# TX FIFO words are read one synchronized write pointer after they were written
set_max_delay 1176 -ignore_clock_latency -from $tx_storage -to [get_clocks afe_tx_clk]
set_false_path -hold -from $tx_storage -to [get_clocks afe_tx_clk]

# apb_clk: register bus, reset and chain 3
port_delay [at_mean_arrival apb_clk] {apb_p* scan_in[3] scan_out[3]}

# apb_clk: crossings in
set apb_first_stages [registers_of apb_clk *first_stage*]
# the register handshake's acknowledge, the dsp side's reset flag and its access tag enter through
# a two-stage synchronizer
set_max_delay 1176 -ignore_clock_latency -from [get_clocks {dsp_clk afe_rx_clk afe_tx_clk}] -to $apb_first_stages
set_false_path -hold -from [get_clocks {dsp_clk afe_rx_clk afe_tx_clk}] -to $apb_first_stages
set answer_registers [concat [registers_of apb_clk *u_bank_apb.apb_prdata*] [registers_of apb_clk *u_bank_apb.apb_pslverr*]]
# the dsp side holds its answer from acknowledge until the request drops, and the APB side takes it
# only after the acknowledge has passed its synchronizer
set_max_delay 1176 -ignore_clock_latency -from [get_clocks dsp_clk] -to $answer_registers
set_false_path -hold -from [get_clocks dsp_clk] -to $answer_registers
