include = "signoff/gemv_engine.limits.toml"
design = "design.json"

[files]
synth = "build/gemv_engine/1_synth.v"
def = "build/gemv_engine/6_final.def"
gds = "build/gemv_engine/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gemv_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemv_engine.shift.sdc"]

# MACROS
# The kit's fakeram models OR each write into the old word, so the plain models stand in.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "gemv_slice"
lef = "build/gemv_slice/abstract/gemv_slice.lef"
gds = "build/gemv_slice/6_final.gds"
lib = { slow = "build/gemv_slice/abstract/gemv_slice_SS.lib", typical = "build/gemv_slice/abstract/gemv_slice_TT.lib", fast = "build/gemv_slice/abstract/gemv_slice_FF.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, each sampled by its own two-flop reset_sync before any other use"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
gated_by = ["top_rst_n"]
reason = "four-phase request level from the reg_clk front end into u_request_sync on clk, cleared by the top's reset stage that follows the synchronized core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.answer"]
reason = "four-phase acknowledge level from the core side into u_answer_sync on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_addr", "u_reg_port.request_wdata", "u_reg_port.answer_data"]
reason = "request fields and read value stay stable from request to acknowledge, and are taken only under the synchronized request or answer"

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each scan chain leaves the top for a slice and where it passes from one slice to the next, so that shift holds across the partitions' clock skew"

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out and the slices' scan_in pins low, which the stitched chains drive, and with scan_en at 0 no flop takes them"

# POWER
# Each slice is drawn at its own M5 supply pins with the power of its own
# sign-off run on the workload: 74.7 mW at the typical corner, of which 29.4 mW
# in its SRAMs, so the four slices put about 300 mW on the top's grid.
[power]
macro_mw.gemv_slice = 75.0

# EXTRA BENCHES
# The engine around the end of a job, and register 9 from a count already at
# its stop, which needs every flop at 1 and no reset.
[[extra_bench]]
top = "stop_tb"
files = ["tb/stop_tb.sv"]
plusargs = ["+test=error_next", "+test=abort_next", "+test=error_start", "+test=abort_start_error"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "stream_wait_tb"
files = ["tb/unit/stream_wait_tb.sv"]
plusargs = ["+verilator+rand+reset+1 +end=done", "+verilator+rand+reset+1 +end=abort", "+verilator+rand+reset+1 +end=error"]
timescale = "1ns/1ps"
