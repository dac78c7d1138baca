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
            if {[tune_slice_driver $inst [expr {$top_mean - $slice_latency}] $pin_arrival]} {
                incr index
            }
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

# A slice whose pin stays on its net gets a clock buffer of its own, sized, placed
# and fed so that its registers come nearest the top's mean: the tree's levels
# lie about 35 ps apart, which is coarser than the balance needs. The buffer is
# fed from the net that drives the slice's present driver or from the net one
# level higher, and stands between the pin and that net's driver. Each trial is
# timed on estimated wires, and its change from the estimate of the present
# tree is added to the pin's arrival on the extracted wires.
proc input_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            return $term
        }
    }
    error "eco: [$inst getName] has no input"
}

proc tune_slice_driver {inst wanted arrival} {
    global slice_buffers slice_buffer_steps build_dir eco_from
    set block [ord::get_db_block]
    set name [$inst getName]
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {[llength [$net getBTerms]]} {
        return 0
    }
    set driver [net_driver $net]
    set feeds [list [[input_term $driver] getNet]]
    if {![llength [[lindex $feeds 0] getBTerms]]} {
        set above [[input_term [net_driver [lindex $feeds 0]]] getNet]
        if {![llength [$above getBTerms]]} {
            lappend feeds $above
        }
    }
    lassign [iterm_centre $pin] pin_x pin_y
    estimate_parasitics -placement
    set start_estimate [get_property [get_pins $name/clk] arrival_max_rise]

    # A driver shared with other sinks is left to them, and the slice gets a copy.
    set shared [expr {[llength [$net getITerms]] != 2}]
    set buffer $driver
    if {$shared} {
        set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_${name}"]
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        set own_net [odb::dbNet_create $block "clknet_${name}"]
        $own_net setSigType CLOCK
        [$buffer getFirstOutput] connect $own_net
        $pin disconnect
        $pin connect $own_net
    }
    set input [input_term $buffer]
    set start [list [$driver getMaster] [$driver getLocation] [[input_term $driver] getNet]]
    set best [list [expr {abs($arrival - $wanted)}] {*}$start $arrival]
    foreach feed $feeds {
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $feed
        lassign [inst_centre [net_driver $feed]] feed_x feed_y
        foreach cell $slice_buffers {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            foreach step $slice_buffer_steps {
                set x [expr {round($pin_x + $step * ($feed_x - $pin_x))}]
                set y [expr {round($pin_y + $step * ($feed_y - $pin_y))}]
                $buffer setLocation $x $y
                estimate_parasitics -placement
                set estimate [expr {$arrival + [get_property [get_pins $name/clk] arrival_max_rise] - $start_estimate}]
                if {abs($estimate - $wanted) < [lindex $best 0]} {
                    set best [list [expr {abs($estimate - $wanted)}] [$buffer getMaster] [list $x $y] $feed $estimate]
                }
            }
        }
    }
    lassign $best error master place feed estimate
    set changed [expr {[list $master $place $feed] ne $start}]
    if {$shared && !$changed} {
        $pin disconnect
        $pin connect $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $own_net
        set buffer $driver
    } else {
        $input disconnect
        $input connect $feed
        $buffer swapMaster $master
        $buffer setLocation {*}$place
    }
    estimate_parasitics -placement
    read_spef $build_dir/$eco_from.spef
    puts [format "eco: %s driven by %s %s at (%.1f, %.1f) from %s, pin at %.1f ps for %.1f, was %.1f" $name \
        [$buffer getName] [$master getName] [ord::dbu_to_microns [lindex $place 0]] \
        [ord::dbu_to_microns [lindex $place 1]] [$feed getName] $estimate $wanted $arrival]
    return $changed
}

if {$eco_from eq "5_route"} {
    set moved [balance_slice_clocks before]
    puts "eco: $moved slice clock pins moved or their buffers changed"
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

# INPUT PORTS AGAINST FLAT TIMING
# The ports' delays count from the mean clock arrival at the registers, which
# moves once the slices' registers are timed flat in place of their views.
# Where a revision sets a floor for the ends of input paths, each that holds by
# less gets one buffer.
if {$eco_from ne "5_route" && [info exists eco_input_hold_floor]} {
    pad_hold_ends $eco_input_hold_floor $eco_input_setup_reserve [all_inputs -no_clocks] hold_input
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
