kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["dsp_clk"]
modes = ["func"]
period_ns = 1.1765

[[timing.clock]]
name = ["afe_rx_clk", "afe_tx_clk"]
modes = ["func"]
period_ns = 1.25

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["pcs_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["afe_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=workload"

[[goal]]
figure = "bench_rx_msym_per_s"
min = 799.0

[[goal]]
figure = "bench_rx_latency_cycles"
max = 17

[[goal]]
figure = "bench_tx_latency_cycles"
max = 11

[[goal]]
figure = "bench_rx_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_tx_latency_spread_cycles"
max = 0

[[goal]]
figure = "die_area_um2"
max = 114600

[[goal]]
figure = "power_mw"
max = 132

[[goal]]
figure = "top_logic_power_mw"
value = "power_mw - macro_power_mw"
max = 6.0
