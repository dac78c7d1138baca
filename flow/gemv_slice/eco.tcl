source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/eco.tcl
source $::env(FLOW_DIR)/gemv_slice/setup.tcl
if {![info exists eco_from]} {
    set eco_from 5_route
    set eco_to 5_1_eco
}

# The routed slice is mended in place: the last setup and hold misses are repaired on
# the extracted wires of 5_route, and cells at the router's markers are resized or
# moved. Only the nets that these edits touch are routed again.
# The round is timed as sign-off times the layout (constrain_on_wires).
load_kit $signoff_corners
load_stage $eco_from
set_wire_estimates
set_dont_use $kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $build_dir/$eco_from.spef
constrain_on_wires $build_dir/$eco_from.spef
report_stage $eco_to.before

set before [cell_snapshot]
global_route -start_incremental

# TIMING ON EXTRACTED WIRES
# Threshold swaps come first, since they need no new wires. Only if ends still miss
# setup do hold buffers come off and cells change size, and the nets they touch are
# routed again. Setup repair keeps hold. The hold margin is just under zero, so that
# hold repair mends ends that miss on these wires and pads none that meet.
repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin
if {$eco_from eq "5_route"} {
    trim_excess_hold_buffers $eco_hold_reserve
}
if {[sta::worst_slack -max] < 0} {
    trim_hold_buffers $eco_hold_reserve
    repair_timing -setup
}
if {[sta::worst_slack -min] < 0} {
    repair_timing -hold -hold_margin $eco_hold_margin
}
if {$eco_from ne "5_route"} {
    pad_hold_ends $eco_hold_floor $eco_setup_margin
}

# PORT BUFFERS
# An input that a repair left without its buffer gets one back beside its pin.
restore_port_buffers

# ROUTER MARKERS
set drc_file $report_dir/$eco_from.drc.rpt
set drc [count_drc $drc_file]
mend_markers $drc_file

# LEGALIZE AND ROUTE THE CHANGES
# A few markers can be left where the new wires crowd in. Their cells are mended in
# the same way, at most twice.
foreach round {1 2 3} {
    if {![llength [touched_nets $before]]} {
        puts "$eco_to: no wires to change"
        break
    }
    legalize_edits $before
    set drc_file $report_dir/$eco_to.$round.drc.rpt
    set drc [route_edits $before $drc_file]
    puts "$eco_to: router violations $drc after round $round"
    if {$drc == 0 || $round == 3} {
        break
    }
    set before [cell_snapshot]
    global_route -start_incremental
    mend_markers $drc_file
}
file copy -force $drc_file $report_dir/$eco_to.drc.rpt

save_stage $eco_to

# The stage is reported on its own extracted wires, written after the database as in
# the routing stage.
extract_wires $build_dir/$eco_to.def $build_dir/$eco_to.spef
report_stage $eco_to
post_status $eco_to [route_overflow 5_route] $drc
