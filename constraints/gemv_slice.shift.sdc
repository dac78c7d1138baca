# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift holds scan_en high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] derate.sdc]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# functional ports
# As in functional mode, the top's registers drive these inputs, so they change
# no earlier than 20 ps after the mean clock arrival.
set earliest 20
set inputs [get_ports {rst_n strm_valid strm_data* strm_header strm_last tile_valid tile_data* res_ready job_start job_abort job_rows* job_groups* job_code_count* job_code_symbol*}]
set outputs [get_ports {strm_ready tile_ready res_valid res_data* job_alive job_mac job_done job_error job_cause*}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min $earliest $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan chains
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
