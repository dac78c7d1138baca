# OUTLINE
# The slice is drawn as the north-west copy (R0): the far edge is west and the
# column is east. The first synthesis gave 16,560 um2 of cells after the scan
# swap, taps and SRAMs, so the core is 27,600 um2 at 60% utilization. With the
# engine's die at 1.6 to 1 around a 100.8 um column, that is 185.28 x 149.04 um.
# The height is a multiple of 2.16 um, where rows and M4 tracks meet, so that the
# SRAM pins sit on tracks.
set die_width 185.28
set die_height 149.04
set grid_step 2.16

# One row is left free at the top and bottom, so that the rails at the core's
# edge stay inside the die when the engine places the slice flush with its own.
set core_margin 0.27

# MACRO PLAN
# West to east: the chunk tables on the far edge, a strip for their registers
# and the first stream buffer's, the two stream buffers back to back, the fetch
# strip, the decoders, crossbar and MAC array, the accumulator facing them, and
# the port registers. The chunk tables stay out of the way of the fetch's
# 256-bit chunk bus to the decoders, which global routing detoured round them
# when they stood east of the fetch strip. Strips beside a macro are 14 um or
# more, or their rows get no tap.
set far_strip 15.12
set port_strip 15.12
set macro_halo 1.08
set sram_wide {fakeram_256x128 16.72 84.0}
set sram_narrow {fakeram7_256x32 8.36 42.0}

# Instances are found by master and by the unit in their name.
set stream_pattern *stream*
set chunk_pattern *chunk*
set accumulator_pattern *accum*

# PINS
# Every port is on the column edge, top to bottom in these groups, on M4. Positions
# depend on the height alone, so they hold for the narrower revision B slice.
set pin_layer M4
set pin_step 0.24
set pin_group_gap 1.92
set pin_groups {job_* scan_* tile_* {clk rst_n} strm_* res_*}

# TAPS AND GRID
set tap_distance 20
set rail_width 0.018
set strap_width 0.12
set strap_pitch 4.32
set strap_offset 0.54

# ROUTING
# The slice routes up to M5, whose straps are also its supply pins.
set signal_layers M2-M5
set clock_layers M4-M5
set top_layer M5
# The detailed router draws no wires of its own on M1 and reaches the cells' M1 pins
# by vias from M2 only: a router wire on M1 that crosses or widens a pin's M1 where
# the cell has a V0 breaks the deck's rule that a V0 be as wide as its M1 across the
# wire (V0.M1.AUX.3), which the router's own rules do not hold.
set bottom_layer M2
set route_adjustment 0.25

# PLACEMENT
set place_density 0.66
set slot_pattern {u_input.g_slot*}
set slot_margin 4.32
set scan_chains 16

# CLOCK TREE
# The clock enters on the column edge at y = 60 um, and the farthest register
# lies about 260 um away along the rows and columns. The root clock gate stands
# beside the pin, so that its enable, set by the wake logic in the port strip,
# has a short way. Below it about 1,300 clock gates of 8 to 15 registers and
# 2,060 free registers are the sinks of an LVT tree of BUFx12 to BUFx24 on M5
# wire estimates, in clusters of up to 40 sinks within 60 um. Hold is repaired
# at SS and FF together, with a margin for the routed wires.
set root_gate u_root_gate.u_icg
set root_gate_cell ICGx5_ASAP7_75t_L
set root_gate_offset 6.0
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_cluster_size 40
set clock_cluster_span 60
set clock_buffer_distance 100
set clock_max_skew 30
set port_gates {u_input.g_slot*.u_slot_gate.u_icg u_tile.*_gate.u_icg}
set gate_wire_cost 0.3

# The stream and tile data registers are clocked 20 ps ahead of the mean, inside
# the 30 ps that sign-off allows registers on port paths. Their inputs change
# 20 ps after the mean at the earliest, and the early/late spread of a 400 ps
# tree at SS is 40 ps, which would otherwise take hold buffers on each input.
# Their setup loses 20 ps of the 293 ps inside the slice, where the register
# stands right behind the pin.
set port_lead 20
set timing_corners {SS FF}
set hold_margin 10

# ECO ON THE ROUTED SLICE
# The routed slice is repaired on extracted wires, which leave only the routes of the
# nets that change to come. Hold repair there mends misses alone: a margin of 0 or
# more also pads every end that meets narrowly, 320 buffers on the slice.
set eco_hold_margin -0.5

# FF hold slack that each end keeps when hold buffers come off a late path
set eco_hold_reserve 5

# Threshold swaps on the extracted wires aim this far past the clock, a margin
# for the nets that the round routes again afterwards.
set eco_setup_margin 5

# REVISION B
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "B"} {
    source $::env(FLOW_DIR)/gemv_slice/revb.tcl
}
