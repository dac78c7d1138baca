source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/gemv_engine/setup.tcl

load_kit SS
load_stage 2_floorplan
set_wire_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $kit_dont_use
run_hook place

# GLOBAL PLACEMENT
# Pins and blocks are fixed from the floorplan.
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Chain k runs through a share of the top's clk flops and then through chain k
# of each slice in turn, with a lockup latch on clk in front of every slice.
# The last chain holds the reg_clk flops alone.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set core_flops {}
set front_flops {}
foreach inst [scan_flops] {
    switch [clock_source $inst] {
        clk { lappend core_flops $inst }
        reg_clk { lappend front_flops $inst }
        default { error "scan: no clock port found for [$inst getName]" }
    }
}
set chains {}
set groups [chain_groups $core_flops $slice_chains west]
for {set index 0} {$index < $slice_chains} {incr index} {
    set stages [lindex $groups $index]
    foreach slice $slice_order {
        set inst [$block findInst $slice]
        lassign [iterm_centre [$inst findITerm "scan_in\[$index\]"]] x y
        lappend stages [lockup_latch "scan_lockup_${slice}_$index" $clock_net $x $y] [list $inst $index]
    }
    stitch_chain [input_port_net "scan_in\[$index\]"] $stages [free_output_port "scan_out\[$index\]"]
    lappend chains $stages
}
set stages [lindex [chain_groups $front_flops 1 west] 0]
stitch_chain [input_port_net "scan_in\[$slice_chains\]"] $stages [free_output_port "scan_out\[$slice_chains\]"]
lappend chains $stages
remove_idle_ties
write_scan_chains $build_dir/scan_chains.txt $chains

# PORT BUFFERS
# Every port that switches gets a buffer beside its pin, after stitching, which
# drives the scan_out ports. The clock port and constant ports are left out.
buffer_ports -inputs
buffer_ports -outputs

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
post_status 3_place
