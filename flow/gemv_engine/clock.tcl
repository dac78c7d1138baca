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
# view, and the banks hang on the register tree after it is built.
set block [ord::get_db_block]
set sram_clocks [detach_macro_clocks fakeram* clk]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_span \
    -sink_clustering_buffer $clock_leaf_buffer \
    -distance_between_buffers $clock_buffer_distance
attach_macro_clocks $sram_clocks

# The port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
load_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# SLICES
# The builder balances a slice by the insertion delay in its view, which is not
# the mean latency of its registers. Each slice's clock pin moves up the tree to
# the net whose arrival, with the mean latency that the slice's flow measured
# behind its pin at SS, puts the slices' registers with the top's own.
estimate_parasitics -placement
set slice_latency [block_latency $::env(SLICE_LATENCY)]
set top_mean [lindex [register_latency] 2]
set candidates [tree_nets [$block findNet clk]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        move_gate_up $inst $top_mean $candidates $slice_wire_cost clk $slice_latency
    }
}
estimate_parasitics -placement
set pin_total 0.0
set slices [get_cells -filter "ref_name == $slice_master"]
foreach slice $slices {
    set pin_total [expr {$pin_total + [get_property [get_pins [get_full_name $slice]/clk] arrival_max_rise]}]
}
puts [format "clock: slice registers at %.1f ps, top registers at %.1f ps" \
    [expr {$pin_total / [llength $slices] + $slice_latency}] [lindex [register_latency] 2]]
detailed_placement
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
