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
