source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/gemv_slice/setup.tcl

load_kit $timing_corners
load_stage 3_place
set_wire_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $kit_dont_use
run_hook clock

# ROOT CLOCK GATE
set block [ord::get_db_block]
set gate [$block findInst $root_gate]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
$gate swapMaster [[ord::get_db] findMaster $root_gate_cell]
$gate setLocation [expr {[$pin_box xMin] - [ord::microns_to_dbu $root_gate_offset]}] [$pin_box yMin]
detailed_placement

# CLOCK TREE
set sram_clocks [detach_macro_clocks fakeram* clk]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_span \
    -distance_between_buffers $clock_buffer_distance
attach_macro_clocks $sram_clocks

# The port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
load_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PORT GATES
# The port strip's gates and registers stand beside the pins, where the tree
# reaches them first, yet the builder delays them to its deepest branch, well past
# the mean where the port budgets count from. Each gate moves up its tree until
# its registers are clocked $port_lead ps ahead of the mean.
estimate_parasitics -placement
set mean [lindex [register_latency] 2]
set candidates [tree_nets [$block findNet clk]]
foreach inst [$block getInsts] {
    foreach pattern $port_gates {
        if {[string match $pattern [$inst getName]]} {
            move_gate_up $inst [expr {$mean - $port_lead}] $candidates $gate_wire_cost
        }
    }
}
estimate_parasitics -placement
puts [format "clock: registers at %.1f ps on average" [lindex [register_latency] 2]]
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
