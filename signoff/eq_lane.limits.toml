kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[timing]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["dsp_clk"]
modes = ["func"]
period_ns = 1.1765

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_32x46 = 1.2
workload = "test=workload"

[[goal]]
figure = "die_area_um2"
max = 8485

[[goal]]
figure = "power_mw"
max = 15.7

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 7.9
