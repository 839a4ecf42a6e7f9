BLOCKS += eq_lane
eq_lane_SOURCES := rtl/common/clock_gate.sv $(wildcard rtl/lane/*.sv)
eq_lane_SDC := constraints/eq_lane_func.sdc
