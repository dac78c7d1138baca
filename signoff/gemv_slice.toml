include = "signoff/gemv_slice.limits.toml"
design = "designs/gemv_slice.json"

[files]
synth = "build/gemv_slice/1_synth.v"
def = "build/gemv_slice/6_final.def"
gds = "build/gemv_slice/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gemv_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemv_slice.shift.sdc"]

# MACROS
# The kit's fakeram models OR each write into the old word, so the plain models stand in.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# PORT BUDGETS
# Every slice port is registered on both sides, and 400 ps of the 714 ps period
# lie outside the slice (the split is derived in constraints/gemv_slice.func.sdc).
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, and the RTL ties scan_out low"
