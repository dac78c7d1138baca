source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/eco.tcl
source $::env(FLOW_DIR)/gemv_engine/setup.tcl
if {![info exists eco_from]} {
    set eco_from 5_route
    set eco_to 5_1_eco
}

# The routed engine is mended in place: the last setup and hold misses are repaired on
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

# SLICE CLOCKS ON EXTRACTED WIRES
# The tree stage places each slice's clock pin on placement estimates, which put
# the top's registers about 30 ps later than its routed wires do and the slices'
# pins only about 17 ps later, so the routed slices' registers came 21 ps (A) and
# 32 ps (B) after the top's at SS. On the first round's extracted wires, a slice
# whose registers (its pin's arrival and the mean latency behind the pin that its
# flow measured) lie more than a tolerance after or before the top's mean moves
# its pin to the tree net that puts them there, taking along the wire delay that
# its pin now has behind its driver. A driver left without loads goes.
proc balance_slice_clocks {before_name} {
    global slice_master slice_wire_cost slice_balance_tolerance
    upvar $before_name before
    set block [ord::get_db_block]
    set slice_latency [block_latency $::env(SLICE_LATENCY)]
    set top_mean [lindex [register_latency] 2]
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $slice_master} {
            lappend slices $inst
        }
    }
    set index 0
    foreach inst $slices {
        set name [$inst getName]
        set iterm [$inst findITerm clk]
        set old_net [$iterm getNet]
        set driver [net_driver $old_net]
        set pin_arrival [get_property [get_pins $name/clk] arrival_max_rise]
        set driver_pin [get_pins "[$driver getName]/[[[$driver getFirstOutput] getMTerm] getName]"]
        set wire [expr {$pin_arrival - [get_property $driver_pin arrival_max_rise]}]
        set offset [expr {$pin_arrival + $slice_latency - $top_mean}]
        puts [format "eco: %s registers at %.1f ps, %.1f ps from the top's %.1f, %.1f ps behind its driver" \
            $name [expr {$pin_arrival + $slice_latency}] $offset $top_mean $wire]
        if {abs($offset) <= $slice_balance_tolerance} {
            continue
        }
        set candidates [tree_nets [$block findNet clk]]
        move_gate_up $inst [expr {$top_mean - $wire}] $candidates $slice_wire_cost clk $slice_latency
        set new_net [$iterm getNet]
        if {$new_net eq $old_net} {
            continue
        }
        # The slice keeps its other nets' wires: only its clock net changes.
        set nets {}
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL"} {
                lappend nets [[$term getNet] getName]
            }
        }
        dict set before $name [lreplace [dict get $before $name] 3 3 $nets]
        dict set before "slice_clock_move_$index" [list {} {} {} [list [$old_net getName] [$new_net getName]]]
        if {[llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
            puts "eco: [$driver getName] drives nothing now and goes"
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old_net
        }
        incr index
    }
    return $index
}
if {$eco_from eq "5_route"} {
    set moved [balance_slice_clocks before]
    puts "eco: $moved slice clock pins moved"
    if {$moved} {
        estimate_parasitics -placement
        read_spef $build_dir/$eco_from.spef
    }
}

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

check_port_buffers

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
