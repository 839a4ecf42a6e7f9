include = ["signoff/visor_eq.limits.toml", "signoff/visor_eq_bumps.toml"]
design = "designs/visor_eq.json"
# the top is 18,000 cells and eight lanes; its tools get three times their time-outs
patience = 3

[files]
synth = "build/visor_eq/1_synth.v"
odb = "build/visor_eq/6_final.odb"
gds = "build/visor_eq/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/visor_eq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/visor_eq_shift.sdc"]

# one hardened lane, placed eight times
[[macro]]
name = "eq_lane"
lef = "build/visor_eq/lane/eq_lane.lef"
gds = "build/eq_lane/6_final.gds"
lib = { slow = "build/visor_eq/lane/eq_lane_slow.lib", typical = "build/visor_eq/lane/eq_lane_typical.lib", fast = "build/visor_eq/lane/eq_lane_fast.lib" }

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
reason = "scan chains are stitched after placement; the RTL declares the ports and ties the top's own scan_out bits low"

# scan ports idle in functional mode: they are held to half a period of the chain's clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words at word addresses, so the two byte-address bits are ignored, as the interface specification states"
