# dsp_clk
create_clock -name dsp_clk -period 10000 [get_ports dsp_clk]
set_clock_uncertainty -setup 35 [get_clocks dsp_clk]
set_clock_uncertainty -hold 8 [get_clocks dsp_clk]

# scan shift mode: the chains shift
set_case_analysis 1 [get_ports scan_en]
# scan shift mode: test mode is on throughout
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM views are typical only, so their delays carry 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budget. The lane keeps the 516.5 ps from register to pin that it has in functional
# mode, and the rest of the 10 ns shift cycle goes to the top, whose scan routes run the
# length of the die: 10000 - 35 - 516.5 = 9448.5 ps, so 9445 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival dsp_clk]
set budget 9445

# south edge: AFE side
set_input_delay {*}$outside -max $budget [get_ports {rx_sample* ft_sample_in* ft_sym_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rx_sample* ft_sample_in* ft_sym_in*}]
set_output_delay {*}$outside -max $budget [get_ports {tx_dac* ft_dac_out* ft_txsym_out*}]
set_output_delay {*}$outside -min 0 [get_ports {tx_dac* ft_dac_out* ft_txsym_out*}]

# north edge: PCS side
set_input_delay {*}$outside -max $budget [get_ports {tx_sym* ft_dac_in* ft_txsym_in*}]
set_input_delay {*}$outside -min 0 [get_ports {tx_sym* ft_dac_in* ft_txsym_in*}]
set_output_delay {*}$outside -max $budget [get_ports {rx_sym* ft_sample_out* ft_sym_out*}]
set_output_delay {*}$outside -min 0 [get_ports {rx_sym* ft_sample_out* ft_sym_out*}]

# west edge: reset, register bus, lane control and scan
set_input_delay {*}$outside -max $budget [get_ports {dsp_rst_n cfg_req cfg_we cfg_addr* cfg_wdata* ctl_run ctl_restart ctl_freeze ctl_data_arm ctl_target* ctl_force_data ctl_capture_start ctl_deskew* scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {dsp_rst_n cfg_req cfg_we cfg_addr* cfg_wdata* ctl_run ctl_restart ctl_freeze ctl_data_arm ctl_target* ctl_force_data ctl_capture_start ctl_deskew* scan_in}]
set_output_delay {*}$outside -max $budget [get_ports {cfg_ack cfg_err cfg_rdata* ctl_locked ctl_frozen ctl_data_mode ctl_capture_busy ctl_marker ctl_frame* scan_out}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ack cfg_err cfg_rdata* ctl_locked ctl_frozen ctl_data_mode ctl_capture_busy ctl_marker ctl_frame* scan_out}]
