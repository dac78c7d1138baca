# Revision A's top with the late functional change (register 9, STREAM_WAIT),
# made as an ECO on the routed top of release 1.1. The slices are release
# 1.1's, as they are. doc/eco_plan.rst sets the ECO's targets.
include = "signoff/gemv_engine_eco.limits.toml"
design = "eco/design.json"

[files]
synth = "build/gemv_engine_eco/1_synth.v"
def = "build/gemv_engine_eco/6_final.def"
gds = "build/gemv_engine_eco/6_final.gds"


# FROZEN FROM RELEASE 1.1
# The change starts from the signed-off routed top, whose DEF the release's flow
# rebuilds byte for byte.
[frozen]
start = "build/gemv_engine/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "a late functional change on the signed-off layout: pins, their order, the outline and every start cell's place stay, and no start cell goes. The clock tree is not kept because it gains the new registers and clock gates as sinks, the netlist and logic because the function changes, and the base layers because new cells and wires are added"

# Targets of doc/eco_plan.rst
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1500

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

# STREAM_WAIT STOP
[[extra_bench]]
top = "stream_wait_tb"
files = ["build/eco/src/tb/unit/stream_wait_tb.sv"]
plusargs = ["+verilator+rand+reset+1 +end=done", "+verilator+rand+reset+1 +end=abort", "+verilator+rand+reset+1 +end=error"]
timescale = "1ns/1ps"
