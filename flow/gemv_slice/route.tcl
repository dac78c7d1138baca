source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/gemv_slice/setup.tcl

load_kit $timing_corners
load_stage 4_cts
set ::clock_tree_built 1
load_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_estimates
set_dont_use $kit_dont_use
run_hook route

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $report_dir/5_route.congestion.rpt

# REPAIR ON ROUTED WIRES
# Two rounds, each followed by an incremental route of the nets it changed, so
# that the second sees the routes that the first one's cells took.
foreach round {1 2} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
}
estimate_parasitics -global_routing
report_stage 5_global_route

# ANTENNAS
# The kit's LEF has no antenna rules and no diode cell, so this only reports.
check_antennas

# DETAILED ROUTE
detailed_route -output_drc $report_dir/5_route.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set drc [count_drc $report_dir/5_route.drc.rpt]
puts "5_route: router violations $drc"

estimate_parasitics -placement
report_stage 5_route
save_stage 5_route
post_status 5_route [route_overflow 5_route] $drc

# The ECO stage times the routed slice on these wires. Extraction comes after the
# database is saved, since it drops the router's patches.
extract_wires $build_dir/5_route.def $build_dir/5_route.spef
