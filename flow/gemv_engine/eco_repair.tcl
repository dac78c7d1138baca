source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/eco.tcl
source $::env(FLOW_DIR)/gemv_engine/setup.tcl
source $::env(FLOW_DIR)/gemv_engine/eco_route.tcl

# The change's own paths on its extracted wires. Every start cell is
# dont_touch, so that repairs size and buffer only the new logic and no start
# cell grows out of its place; nets whose new loads slow a start path get
# buffers of their own.
load_kit $signoff_corners
load_stage 7_1_change
set_wire_estimates
set_dont_use $kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
constrain_on_wires $build_dir/7_1_change.spef
report_stage 7_2_repair.before

set channel [open $build_dir/eco_cells.txt]
set added {}
foreach name [split [string trim [read $channel]] \n] {
    dict set added $name 1
}
close $channel
set start_cells {}
set start_places {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $added [$inst getName]]} {
        $inst setDoNotTouch 1
        dict set start_cells [$inst getName] 1
        dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}

set before [cell_snapshot]
global_route -start_incremental

# DESIGN RULES
# New loads on start nets can break the slew limit where a small start cell
# drives them; the nets get buffers, since their drivers stay as they are.
repair_design

# SETUP AND HOLD
# Setup keeps the margin of the routed top's own ECO rounds. Hold is repaired
# with a margin just under zero, since any margin of zero or more pads every
# end that holds narrowly, and ends that then hold by less than a picosecond
# get one buffer each, as in the top's last ECO round.
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
pad_hold_ends 1.0 $eco_setup_margin

# START CELLS BACK IN PLACE
# The resizer can still shift a start cell while it buffers the cell's net, so
# every start cell gets its master and place back before legalization.
set restored 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} {
        continue
    }
    lassign [dict get $start_places $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        incr restored
    }
}
puts "eco: $restored start cells put back in place"

# LEGALIZE AND ROUTE
# Every cell that a repair added goes on the list of new cells.
legalize_edits $before
set drc_file $report_dir/7_2_repair.drc.rpt
set drc [route_fixed $before $drc_file]
puts "7_2_repair: router violations $drc"
set channel [open $build_dir/eco_cells.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 0
    } elseif {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        puts $channel [$inst getName]
    }
}
close $channel

save_stage 7_2_repair
extract_wires $build_dir/7_2_repair.def $build_dir/7_2_repair.spef
report_stage 7_2_repair
post_status 7_2_repair - $drc
