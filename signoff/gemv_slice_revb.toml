include = "signoff/gemv_slice_revb.limits.toml"
design = "designs/gemv_slice.json"

[files]
synth = "build/gemv_slice_revb/1_synth.v"
def = "build/gemv_slice_revb/6_final.def"
gds = "build/gemv_slice_revb/6_final.gds"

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
# lie outside the slice. Inputs change no earlier than 20 ps after the mean clock
# arrival, the clock-to-output at FF of the top's register that drives them. Both
# are derived in constraints/gemv_slice.func.sdc.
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
input_ns = [0.020, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.020, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, and the RTL ties scan_out low"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["job_code_count[4]", "job_code_count[5]", "job_code_count[6]", "job_code_count[7]",
         "job_code_count[12]", "job_code_count[13]", "job_code_count[14]", "job_code_count[15]",
         "job_code_count[21]", "job_code_count[22]", "job_code_count[23]",
         "job_code_count[30]", "job_code_count[31]", "job_code_count[39]"]
reason = "a valid table has at most 2^L codes of length L, so the high bits of the shorter lengths' 8-bit count fields are zero whenever START is accepted"

[[allow]]
what = "unread_input"
names = ["job_rows[0]", "job_rows[1]", "job_rows[2]", "job_rows[3]"]
reason = "M is a multiple of 64, so the local row count M/4 is a multiple of 16 and its four low bits are zero whenever START is accepted"

