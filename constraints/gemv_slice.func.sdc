# CLOCKS
create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift is off in functional mode, so the scan muxes pass functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] derate.sdc]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Every slice port is registered on both sides of the edge. Of the 714 ps period,
# 400 ps lie outside the slice and 293 ps inside it, after 21 ps of uncertainty:
#   top flop clock to Q, or top flop setup          60 ps
#   top logic beside the port (fanout to 4 slices) 110 ps
#   wire between column and slice pin, 200 um      230 ps  (buffered, about 1.15 ps/um at SS)
#   slice pin to flop, or flop to slice pin        293 ps
# Both sides count from the mean clock arrival at their own registers, so the
# difference in insertion delay is for the top's tree to balance.
#
# The top drives every input from a register, with its clock balanced to the
# slice's mean arrival. The earliest that an input can change is that register's
# clock-to-output at FF: 26.8 ps for SDFHx1_ASAP7_75t_L at the smallest slew and
# load, 25.5 ps with the early derate, less 5 ps for the top's registers clocked
# ahead of the slice's mean. The shortest wire adds nothing. The scan inputs
# and the outputs keep a minimum of 0.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set earliest 20

# stream port
set_input_delay {*}$outside -max 400 [get_ports {strm_valid strm_data* strm_header strm_last}]
set_input_delay {*}$outside -min $earliest [get_ports {strm_valid strm_data* strm_header strm_last}]
set_output_delay {*}$outside -max 400 [get_ports strm_ready]
set_output_delay {*}$outside -min 0 [get_ports strm_ready]

# tile port
set_input_delay {*}$outside -max 400 [get_ports {tile_valid tile_data*}]
set_input_delay {*}$outside -min $earliest [get_ports {tile_valid tile_data*}]
set_output_delay {*}$outside -max 400 [get_ports tile_ready]
set_output_delay {*}$outside -min 0 [get_ports tile_ready]

# result port
set_input_delay {*}$outside -max 400 [get_ports res_ready]
set_input_delay {*}$outside -min $earliest [get_ports res_ready]
set_output_delay {*}$outside -max 400 [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data*}]

# job port and reset stage
set_input_delay {*}$outside -max 400 [get_ports {rst_n job_start job_abort job_rows* job_groups* job_code_count* job_code_symbol*}]
set_input_delay {*}$outside -min $earliest [get_ports {rst_n job_start job_abort job_rows* job_groups* job_code_count* job_code_symbol*}]
set_output_delay {*}$outside -max 400 [get_ports {job_alive job_mac job_done job_error job_cause*}]
set_output_delay {*}$outside -min 0 [get_ports {job_alive job_mac job_done job_error job_cause*}]

# scan chains
set_input_delay {*}$outside -max 357 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 357 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# SCAN PATHS
# With scan_en at 0 every scan flop captures D, so nothing that reaches an SI pin or
# a scan_out port is captured or observed here. Setup on these paths is left to the
# shift mode, and hold stays checked. The scan flops only exist after the swap that
# follows the floorplan, and synthesis reads this file before it.
set scan_inputs [get_pins -quiet */SI]
# Scan data into the SI pins, from scan_in and from the previous flop, only shifts.
if {[llength $scan_inputs]} { set_false_path -setup -to $scan_inputs }
# The scan_out ports carry the last flop of each chain, observed in shift only.
set_false_path -setup -to [get_ports scan_out*]
