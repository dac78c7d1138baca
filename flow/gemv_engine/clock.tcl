source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/gemv_engine/setup.tcl

load_kit $timing_corners
load_stage 3_place
set_wire_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $kit_dont_use
run_hook clock

# CLOCK TREE
# The slices stay on the tree as sinks with the insertion delay of their timing
# view, so the top's registers are balanced against the slices' own. The banks
# hang on the register tree after it is built.
set sram_clocks [detach_macro_clocks fakeram* clk]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
attach_macro_clocks $sram_clocks

# The port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
load_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
tighten_output_hold
report_clock_skew -digits 1 > $report_dir/4_cts.skew.txt

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_utilization 4_cts
report_stage 4_cts
save_stage 4_cts
post_status 4_cts
