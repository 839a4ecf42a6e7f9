# clocks
create_clock -name dsp_clk -period 1176.5 [get_ports dsp_clk]
create_clock -name afe_rx_clk -period 1250 [get_ports afe_rx_clk]
create_clock -name afe_tx_clk -period 1250 [get_ports afe_tx_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# scan shift off, so that every scan flop and clock gate takes its functional input
set_case_analysis 0 [get_ports scan_en]
# reset synchronizers in use, so that the reset pins reach only their first stages
set_case_analysis 0 [get_ports test_mode]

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

# dsp_clk: pcs neighbors on the north edge
set dsp_outside [at_mean_arrival dsp_clk]
set_input_delay {*}$dsp_outside -max 470 [get_ports -filter "direction == input" pcs_*]
set_input_delay {*}$dsp_outside -min 0 [get_ports -filter "direction == input" pcs_*]
set_output_delay {*}$dsp_outside -max 470 [get_ports -filter "direction == output" pcs_*]
set_output_delay {*}$dsp_outside -min 0 [get_ports -filter "direction == output" pcs_*]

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

# afe_rx_clk: AFE samples on the south edge
set afe_rx_outside [at_mean_arrival afe_rx_clk]
set_input_delay {*}$afe_rx_outside -max 625 [get_ports afe_rx_data*]
set_input_delay {*}$afe_rx_outside -min 0 [get_ports afe_rx_data*]

# afe_rx_clk: crossings in
set afe_rx_first_stages [registers_of afe_rx_clk *first_stage*]
# the RX FIFO's read pointer and clear handshake enter through two-stage synchronizers
set_max_delay 1176 -ignore_clock_latency -from [get_clocks {dsp_clk afe_tx_clk apb_clk}] -to $afe_rx_first_stages
set_false_path -hold -from [get_clocks {dsp_clk afe_tx_clk apb_clk}] -to $afe_rx_first_stages

# afe_tx_clk: DAC words on the south edge
set afe_tx_outside [at_mean_arrival afe_tx_clk]
set_output_delay {*}$afe_tx_outside -max 625 [get_ports afe_tx_data*]
set_output_delay {*}$afe_tx_outside -min 0 [get_ports afe_tx_data*]

# afe_tx_clk: crossings in
set afe_tx_first_stages [registers_of afe_tx_clk *first_stage*]
# the TX FIFOs' write pointers and clear handshakes enter through two-stage synchronizers
set_max_delay 1176 -ignore_clock_latency -from [get_clocks {dsp_clk afe_rx_clk apb_clk}] -to $afe_tx_first_stages
set_false_path -hold -from [get_clocks {dsp_clk afe_rx_clk apb_clk}] -to $afe_tx_first_stages
set tx_storage [registers_of dsp_clk *storage*]
# TX FIFO words are read one synchronized write pointer after they were written
set_max_delay 1176 -ignore_clock_latency -from $tx_storage -to [get_clocks afe_tx_clk]
set_false_path -hold -from $tx_storage -to [get_clocks afe_tx_clk]

# apb_clk: register bus on the west edge
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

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

# resets
# Each reset pin clears its own synchronizer asynchronously and is released through it, so the pin
# is held to the crossing bound and has no hold check.
set reset_ports [get_ports {dsp_rst_n afe_rx_rst_n afe_tx_rst_n apb_presetn}]
set_input_delay 0 -clock dsp_clk [get_ports dsp_rst_n]
set_input_delay 0 -clock afe_rx_clk [get_ports afe_rx_rst_n]
set_input_delay 0 -clock afe_tx_clk [get_ports afe_tx_rst_n]
set_input_delay 0 -clock apb_clk [get_ports apb_presetn]
set_max_delay 1176 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Scan chains, idle in this mode: the chip holds scan_in still and reads no scan_out. They keep a
# quarter of their clock's period outside, which still times the paths from the west edge to the
# far lanes. 0 to 3 are the top's own domains, 4 + L is lane L.
set chain_clocks {dsp afe_rx afe_tx apb dsp dsp dsp dsp dsp dsp dsp dsp}
for {set chain 0} {$chain < 12} {incr chain} {
  set domain [lindex $chain_clocks $chain]
  set outside [set ${domain}_outside]
  set quarter [expr {[get_property [get_clocks ${domain}_clk] period] / 4}]
  set_input_delay {*}$outside -max $quarter [get_ports scan_in\[$chain\]]
  set_input_delay {*}$outside -min 0 [get_ports scan_in\[$chain\]]
  set_output_delay {*}$outside -max $quarter [get_ports scan_out\[$chain\]]
  set_output_delay {*}$outside -min 0 [get_ports scan_out\[$chain\]]
}
