source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/gemv_slice/setup.tcl

load_kit SS
load_stage 2_floorplan
set_wire_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $kit_dont_use
run_hook place

# GLOBAL PLACEMENT
# Pins are fixed from the floorplan, so they stay where they are.
global_placement -timing_driven -density $place_density

# DESIGN RULES
estimate_parasitics -placement
repair_design
run_hook design_rules

# DETAILED PLACEMENT
detailed_placement
check_placement

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_utilization 3_place
report_stage 3_place
save_stage 3_place
