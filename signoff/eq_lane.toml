include = "signoff/eq_lane.limits.toml"
design = "designs/eq_lane.json"

[files]
synth = "build/eq_lane/1_synth.v"
odb = "build/eq_lane/6_final.odb"
gds = "build/eq_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eq_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"

# partition budgets: every data port is registered beside its pin, so one set holds at all
# eight positions; the derivation is in the partition's constraints
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 9.445]
output_ns = [0.0, 9.445]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[allow]]
what = "unread_input"
names = ["cfg_wdata", "test_mode"]
reason = "the register bus carries the APB's 32 data bits to every lane and the lane's widest register field is 12 bits; test_mode reaches every lane with scan_en, and the lane has no reset synchronizer or test multiplexer that reads it"
