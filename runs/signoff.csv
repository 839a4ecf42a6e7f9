name,figure,value
eq_lane,cell_area_um2,3531.2
eq_lane,core_area_um2,8231.34
eq_lane,die_area_um2,8442.4
eq_lane,excepted_endpoints,0
eq_lane,exceptions,4
eq_lane,hold_slack_ns,0.012069
eq_lane,logic_power_mw,6.95741
eq_lane,period_ns,1.1765
eq_lane,power_mw,11.1303
eq_lane,setup_slack_ns,0.039701
eq_lane,synth_cells,22943
eq_lane,timed_endpoints,11797
eq_lane,wire_length_um,100172
visor_eq,bench_rx_latency_cycles,15
visor_eq,bench_rx_latency_spread_cycles,0
visor_eq,bench_rx_msym_per_s,799.99
visor_eq,bench_tx_latency_cycles,10
visor_eq,bench_tx_latency_spread_cycles,0
visor_eq,cell_area_um2,3198.36
visor_eq,core_area_um2,113628
visor_eq,die_area_um2,114026
visor_eq,excepted_endpoints,1448
visor_eq,exceptions,39
visor_eq,hold_slack_ns,0.000566
visor_eq,max_delays_ns,1.176
visor_eq,period_ns,1.1765
visor_eq,power_mw,163.991
visor_eq,setup_slack_ns,0.075357
visor_eq,synth_cells,12373
visor_eq,timed_endpoints,18735
visor_eq,wire_length_um,285510
