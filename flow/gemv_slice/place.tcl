source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/gemv_slice/setup.tcl

load_kit SS
load_stage 2_floorplan
set_wire_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $kit_dont_use
run_hook place

# INPUT SLOTS
# The stream port's slot gates and their registers are kept in the port strip
# beside the strm_ pins. Each gate's enable comes straight from strm_valid, and
# the gate is clocked ahead of its registers, so its wire from the pin must be short.
set block [ord::get_db_block]
set pin_ys {}
foreach bterm [$block getBTerms] {
    if {[string match strm_* [$bterm getName]]} {
        lappend pin_ys [lindex [bterm_centre $bterm] 1]
    }
}
set dbu [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block input_slots]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(($die_width - $port_strip) * $dbu)}] \
    [expr {max([ord::microns_to_dbu $core_margin], [tcl::mathfunc::min {*}$pin_ys] - round($slot_margin * $dbu))}] \
    [expr {round($die_width * $dbu)}] \
    [expr {[tcl::mathfunc::max {*}$pin_ys] + round($slot_margin * $dbu)}]
set group [odb::dbGroup_create $region input_slots]
set slot_cells 0
foreach inst [$block getInsts] {
    if {[string match $slot_pattern [$inst getName]]} {
        $group addInst $inst
        incr slot_cells
    }
}
puts "3_place: $slot_cells cells of the input slots kept beside the strm_ pins"

# GLOBAL PLACEMENT
# Pins are fixed from the floorplan, so they stay where they are.
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Chains leave from and return to the column edge, where the scan pins are.
set chains [chain_groups [scan_flops] $scan_chains east]
for {set index 0} {$index < $scan_chains} {incr index} {
    stitch_chain [input_port_net "scan_in\[$index\]"] [lindex $chains $index] \
        [free_output_port "scan_out\[$index\]"]
}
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
