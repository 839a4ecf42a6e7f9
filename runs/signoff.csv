name,figure,value
eq_lane,cell_area_um2,3515.97
eq_lane,core_area_um2,8231.34
eq_lane,die_area_um2,8442.4
eq_lane,excepted_endpoints,0
eq_lane,exceptions,4
eq_lane,hold_slack_ns,0.008028
eq_lane,period_ns,1.1765
eq_lane,power_mw,19.6139
eq_lane,setup_slack_ns,0.043543
eq_lane,synth_cells,24913
eq_lane,timed_endpoints,11648
eq_lane,wire_length_um,102998
