# OUTLINE
# Four slices in a 2x2 around the column. The die's height is two slices and the
# channel between them, its width two slices, two gaps and the column, with the
# slice's size taken from its abstract: 491.52 x 307.2 um for a slice of
# 185.28 x 149.04 um.
set slice_master gemv_slice
set slice_gap 10.08
set channel 9.12
set column_width 100.8
set core_margin 0.27
set grid_step 2.16

# Slices by the digit in their instance name: column side, row and orientation.
# Every slice's ports face the column.
set slice_places {
    0 {west north R0}
    1 {east north MY}
    2 {west south R0}
    3 {east south MY}
}

# COLUMN
# Eight activation banks in two rows of four, bank i of a row at position i from
# the west. Banks stand in pairs back to back, so each pair's pins face a strip
# of logic: west strip, middle strip, east strip. The register port and job
# control sit north of the banks, the distributor and tile broadcast between the
# rows and the result drain south of them.
set bank_master fakeram_256x128
set bank_width 16.72
set bank_height 84.0
set bank_side_strip 8.28
set north_band 21.6
set south_band 21.6
set macro_halo 1.08

# PINS
# The weight input sits on the west edge and the activation load on the east
# edge, both centred on the slices' channel and on M6, which runs over the slices.
# North and south pins lie on M7 between x = 197 and 267 um, inside the column
# of both revisions, eight M7 tracks apart.
set side_pin_layer M6
set side_pin_step 0.256
set end_pin_layer M7
set end_pin_step 0.512
set end_pin_window {197.0 267.0}
set west_pins {w_tdata w_tvalid w_tready w_tlast w_tdest w_tuser}
set east_pins {a_data a_valid a_ready}
set north_pins {clk rst_n reg_clk reg_rst_n reg_req reg_ack reg_we reg_addr reg_wdata reg_rdata idle scan_en scan_in scan_out}
set south_pins {r_tdata r_tvalid r_tready r_tlast}

# TAPS AND GRID
# Rails and M5 straps serve the column's cells, M6 to M9 the whole die. M6 meets
# the slices' M5 supply, and M8 and M9 carry supply alone. Each strap is given as
# width, pitch, offset of the first (VSS) strap's centre from the core's corner and,
# where VDD does not lie half a pitch on, the gap between the pair.
# M5 straps stand 1.08 um apart in the column, VSS and VDD in turn, so that no
# rail runs more than 2.16 um from a via stack of its net. The rails lose about
# 23 mV/mA for each um, and a leaf clock buffer at the end of a 3.6 um stub
# behind a bank's halo dropped 5.3 mV on the rail alone at a 4.32 um pitch.
set tap_distance 20
set rail_width 0.018
set grid {
    M5 {0.12 2.16 1.08}
    M6 {0.288 5.4 4.83}
    M7 {0.544 10.8 1.68 1.616}
    M8 {2.0 19.77 13.44 1.0}
    M9 {1.6 10.8 2.7}
}

# Each slice is fed at the middle of its M5 supply straps, on its centre line at
# 74.52 um above its edge. The M8 pairs repeat every 19.77 um, an eighth of the
# distance between the two rows' centre lines, so that a VSS and a VDD strap lie
# 0.5 um either side of both lines. The gap of 1 um is the kit's spacing for M8
# straps of 2 um along the whole die. The feed stacks there have pads of 0.608 um
# on M6 and bars of 0.608 um on M7 that reach 1 um into the M8 strap. The deck
# allows at most 0.64 um across either layer, in odd multiples of 32 nm.
# Both M7 straps lie 1.68 um past a multiple of 2.16 um, 2.16 um apart, in the
# gaps between the bars of either slice orientation. M6 keeps 0.78 um from
# both centre lines, clear of the pads.
set feed_pad {0.608 0.608}
set feed_gap 1.0
set feed_overlap 1.0

# ROUTING
# Signals route up to M7, and M8 and M9 carry supply alone.
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7
set bottom_layer M2 ;# no router wires on M1, as in the slice
set route_adjustment 0.25

# PLACEMENT
set place_density 0.6

# SCAN
# Sixteen core chains, each through the slices in this order, and one reg_clk chain
set slice_chains 16
set slice_order {u_slice0 u_slice1 u_slice2 u_slice3}

# CLOCK TREE
# The clock enters at the north edge. The builder clocks the top's registers and
# the slices, as in the slice, and each slice's clock pin then moves up the tree
# until the slices' registers are clocked with the top's own. Hold is repaired
# at SS and FF together.
# A leaf buffer draws its load's switching current from the rail it sits on, so
# leaves drive 20 sinks within 30 um through a BUFx12 at most: about 40 uA, half
# of what a 40-sink cluster of 60 um took.
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_leaf_buffer BUFx12_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_span 30
set clock_buffer_distance 100
set clock_max_skew 30
set slice_wire_cost 0.3
# On the routed wires a slice's registers may lie this far from the top's mean
# before the ECO moves its pin, half the delay of a level of the tree.
set slice_balance_tolerance 12
set slice_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set slice_buffer_steps {0.0 0.2 0.4 0.6 0.8}
set timing_corners {SS FF}
set hold_margin 10

# ECO ON THE ROUTED ENGINE
# As in the slice: threshold swaps first with a setup margin for the nets routed
# again, hold buffers off late paths while 5 ps of FF hold stay in hand, and
# hold repair that mends misses alone.
set eco_setup_margin 5
set eco_hold_reserve 5
set eco_hold_margin -0.5

# REVISION B
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "B"} {
    source $::env(FLOW_DIR)/gemv_engine/revb.tcl
}
