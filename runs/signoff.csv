name,figure,value
eq_lane,bench_rx_latency_cycles,15
eq_lane,bench_rx_latency_spread_cycles,0
eq_lane,bench_rx_msym_per_s,799.99
eq_lane,bench_tx_latency_cycles,9
eq_lane,bench_tx_latency_spread_cycles,0
eq_lane,cell_area_um2,3515.97
eq_lane,core_area_um2,8231.34
eq_lane,die_area_um2,8442.4
eq_lane,excepted_endpoints,0
eq_lane,exceptions,4
eq_lane,hold_slack_ns,0.008154
eq_lane,period_ns,1.1765
eq_lane,power_mw,17.1925
eq_lane,setup_slack_ns,0.042207
eq_lane,synth_cells,24913
eq_lane,timed_endpoints,11648
eq_lane,wire_length_um,102997
