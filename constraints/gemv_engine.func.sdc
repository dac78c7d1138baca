# CLOCKS
create_clock -name clk -period 714 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 21 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# MODE
# Scan shift is off in functional mode, so the scan muxes pass functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] derate.sdc]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {w_tready a_ready reg_ack reg_rdata* idle scan_out*}]
set_load 8 [get_ports {r_tdata* r_tvalid r_tlast}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set front [at_mean_arrival reg_clk]

# WEIGHT INPUT
set_input_delay {*}$core -max 320 [get_ports {w_tdata* w_tvalid w_tlast w_tdest* w_tuser*}]
set_input_delay {*}$core -min 0 [get_ports {w_tdata* w_tvalid w_tlast w_tdest* w_tuser*}]
set_output_delay {*}$core -max 320 [get_ports w_tready]
set_output_delay {*}$core -min 0 [get_ports w_tready]

# ACTIVATION LOAD
set_input_delay {*}$core -max 285 [get_ports {a_data* a_valid}]
set_input_delay {*}$core -min 0 [get_ports {a_data* a_valid}]
set_output_delay {*}$core -max 285 [get_ports a_ready]
set_output_delay {*}$core -min 0 [get_ports a_ready]

# RESULT DRAIN
set_input_delay {*}$core -max 355 [get_ports r_tready]
set_input_delay {*}$core -min 0 [get_ports r_tready]
set_output_delay {*}$core -max 355 [get_ports {r_tdata* r_tvalid r_tlast}]
set_output_delay {*}$core -min 0 [get_ports {r_tdata* r_tvalid r_tlast}]

# STATUS
set_output_delay {*}$core -max 357 [get_ports idle]
set_output_delay {*}$core -min 0 [get_ports idle]

# REGISTER PORT
set_input_delay {*}$front -max 2250 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$front -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$front -max 2250 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$front -min 0 [get_ports {reg_ack reg_rdata*}]

# SCAN CHAINS
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 357 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 357 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$front -max 2500 [get_ports {scan_in[16]}]
set_input_delay {*}$front -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$front -max 2500 [get_ports {scan_out[16]}]
set_output_delay {*}$front -min 0 [get_ports {scan_out[16]}]

# ASYNCHRONOUS RESETS
# rst_n and reg_rst_n have no clock and each enters a two-flop reset_sync, so their wire to the first stage is bounded by one core period and has no hold check.
set_max_delay 714 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# REGISTER PORT CROSSING
# Request and acknowledge cross through sync_2ff, and address, data and read value are held stable while the handshake qualifies them, so every path between the two clocks is bounded by one core period instead of timed edge to edge, with no hold check.
set_max_delay 714 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# SCAN PATHS
# With scan_en at 0 every scan flop captures D, so nothing that reaches an SI pin, a
# lockup latch, a slice's scan_in pin or a scan_out port is captured or observed
# here. The lockup latches open on the falling edge, so their paths would be timed
# as half cycles. Setup on these paths is left to the shift mode, and hold stays
# checked. The scan flops and lockup latches only exist after the swap and the
# stitching that follow the floorplan, and synthesis reads this file before them.
# The SI pins are found at every level, so that the slices' own are found too where
# both levels are timed flat.
set scan_inputs [get_pins -quiet {scan_lockup_*/D u_slice*/scan_in*}]
set scan_inputs [concat $scan_inputs [get_pins -quiet -hierarchical */SI]]
# Scan data into the SI pins, the lockup latches and the slices' chain inputs only shifts.
if {[llength $scan_inputs]} { set_false_path -setup -to $scan_inputs }
# The scan_out ports carry the last stage of each chain, observed in shift only.
set_false_path -setup -to [get_ports scan_out*]
