source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/eco.tcl
source $::env(FLOW_DIR)/gemv_engine/setup.tcl
source $::env(FLOW_DIR)/gemv_engine/eco_route.tcl

# The late change on the signed-off top: the functional patch that
# flow/lib/eco_patch.py found between the routed netlist and the synthesis of
# the changed RTL is built into the routed database. Start cells keep their
# places; only the nets that the patch touches are routed again.
set release_dir $::env(RELEASE_DIR)
set channel [open [file rootname $::env(ECO_PATCH)].tcl]
set patch [lindex [read $channel] 0]
close $channel

load_kit $signoff_corners
read_db $release_dir/6_final.odb
set_wire_estimates
set_dont_use $kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
constrain_on_wires $release_dir/6_final.spef

# SLACK BEFORE
proc corner_slacks {stage} {
    global report_dir signoff_corners
    set channel [open $report_dir/$stage.corners.txt w]
    foreach corner $signoff_corners {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        set line [format "%s: %s setup %.1f ps, hold %.1f ps" $stage $corner $setup $hold]
        puts $line
        puts $channel $line
    }
    close $channel
}
corner_slacks 7_0_release
report_stage 7_0_release

set before [cell_snapshot]
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental

# NETS OF THE PATCH
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [db_name $name]]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name in the routed database"
    }
    return $net
}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the routed database"
    }
    return $inst
}

# An input port is reached behind its port buffer, which drives nothing else.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^(BUF|INV)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            return [[$buffer getFirstOutput] getNet]
        }
    }
    return $net
}

set eco_nets {}
foreach name [dict get $patch nets] {
    dict set eco_nets $name [odb::dbNet_create $block $name]
}

set clock_pins {}
set port_nets {}
proc patch_net {reference inst pin} {
    global eco_nets clock_pins
    if {[dict exists $eco_nets $reference]} {
        return [dict get $eco_nets $reference]
    }
    switch -glob -- $reference {
        @port:* {
            global port_nets
            set name [string range $reference 6 end]
            set net [port_net $name]
            dict set port_nets $name $net
            return $net
        }
        @clock:* {
            lappend clock_pins [list $inst $pin]
            return ""
        }
        @gated:* { return [[[find_inst [string range $reference 7 end]] findITerm GCLK] getNet] }
        1'b* { error "eco: constant $reference on [$inst getName]/$pin" }
        default { return [find_net $reference] }
    }
}

proc connect_pins {inst pins} {
    dict for {pin reference} $pins {
        if {$reference eq ""} {
            continue
        }
        set net [patch_net $reference $inst $pin]
        if {$net ne ""} {
            [$inst findITerm $pin] connect $net
        }
    }
}

# NEW REGISTERS, CLOCK GATES AND LOGIC
# Registers come in as their scan twins, and every clock gate takes the scan
# enable, as the flow's own scan swap leaves them.
set scan_enable [[$block findBTerm scan_en] getNet]
set added {}
set new_flops {}
foreach register [dict get $patch registers] {
    set master [dict get $register master]
    set pins [dict get $register pins]
    if {[dict get $register clock_gate]} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name [dict get $register name]]]
        dict unset pins SE
        [$inst findITerm SE] connect $scan_enable
    } else {
        set inst [odb::dbInst_create $block [scan_twin_master $master] [db_name [dict get $register name]]]
        [$inst findITerm SE] connect $scan_enable
        lappend new_flops $inst
    }
    connect_pins $inst $pins
    lappend added $inst
}
foreach cell [dict get $patch cells] {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $cell master]] [dict get $cell name]]
    connect_pins $inst [dict get $cell pins]
    lappend added $inst
}

# INPUTS MOVED TO THE NEW LOGIC
foreach item [dict get $patch reconnections] {
    set iterm [[find_inst [dict get $item inst]] findITerm [dict get $item pin]]
    $iterm disconnect
    $iterm connect [dict get $eco_nets [dict get $item net]]
}

# ROUTED CELLS LEFT WITHOUT LOADS
# The gates of the old read multiplexer that the new one replaces stay where
# they are, since no start cell may move or go; they drive nothing now.
set unloaded [llength [dict get $patch unloaded]]
puts "eco: [llength $added] cells added, $unloaded start gates left without loads"

# PLACES
# Each new cell starts at the centre of the placed pins on its nets, and cells
# that reach only new cells follow their neighbours. The legalizer then moves
# the new cells alone into free sites, with every start cell locked.
proc net_pin_centres {net skip} {
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst in $skip} {
            continue
        }
        lappend points [iterm_centre $iterm]
    }
    foreach bterm [$net getBTerms] {
        lappend points [bterm_centre $bterm]
    }
    return $points
}

# Centre of the placed pins on an instance's signal nets, leaving out those of
# the instances given, or nothing if none is left
proc pin_centre {inst skip} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        lappend points {*}[net_pin_centres $net $skip]
    }
    if {![llength $points]} {
        return {}
    }
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set waiting $added
for {set pass 0} {$pass < 8 && [llength $waiting]} {incr pass} {
    set unplaced {}
    foreach inst $waiting {
        set centre [pin_centre $inst $waiting]
        if {![llength $centre]} {
            lappend unplaced $inst
            continue
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    set waiting $unplaced
}
if {[llength $waiting]} {
    error "eco: [llength $waiting] new cells have no placed neighbour"
}

# Then every new cell moves to the centre of all its pins' nets, new cells
# included, a few times over, which draws each cone together.
for {set pass 0} {$pass < 12} {incr pass} {
    foreach inst $added {
        $inst setLocation {*}[pin_centre $inst [list $inst]]
    }
}

# A new register that samples an input port stands with its input cells beside
# the register nearest the port's buffer on a leaf of the register tree that
# has room, since the port's budget leaves no time for a wire across the die
# and the register must be clocked near the tree's mean. The ports' own
# registers sit behind clock gates, whose leaves can't clock it.
set leaf_limit [expr {$clock_cluster_size + 4}]
set leaves {}
foreach net [clock_leaf_nets [[$block findBTerm clk] getNet]] {
    if {[llength [$net getITerms]] <= $leaf_limit} {
        lappend leaves $net
    }
}

proc nearest_leaf_sink {x y} {
    global leaves
    set best ""
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [iterm_centre $iterm] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $net $distance [$iterm getInst]]
            }
        }
    }
    return $best
}
foreach flop $new_flops {
    set cone {}
    set ports {}
    set waiting [list [[$flop findITerm D] getNet]]
    while {[llength $waiting]} {
        set net [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        foreach {name port} $port_nets {
            if {$net eq $port} {
                lappend ports $name
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && $inst in $added && $inst ni $cone && $inst ni $new_flops} {
                lappend cone $inst
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend waiting [$input getNet]
                    }
                }
            }
        }
    }
    if {![llength $ports]} {
        continue
    }
    set driver [net_driver [port_net [lindex $ports 0]]]
    lassign [inst_centre $driver] x y
    lassign [nearest_leaf_sink $x $y] net distance neighbour
    lassign [$neighbour getLocation] x y
    foreach inst [concat $cone [list $flop]] {
        $inst setLocation $x $y
    }
    puts [format "eco: %s and %d cells of its input beside %s, %.1f um from the buffer of %s" [$flop getName] \
        [llength $cone] [$neighbour getName] [ord::dbu_to_microns $distance] [lindex $ports 0]]
}
legalize_edits $before

# CLOCK
# The new registers and clock gates hang on the leaf net of the register tree
# whose nearest sink lies nearest each of them, while that leaf drives fewer
# than the tree's cluster size and four more. The new gates' own nets are
# short enough to need no tree.
foreach entry $clock_pins {
    lassign $entry inst pin
    lassign [inst_centre $inst] x y
    lassign [nearest_leaf_sink $x $y] best best_distance
    if {$best eq ""} {
        error "eco: no leaf of the tree can take [$inst getName]"
    }
    [$inst findITerm $pin] connect $best
    if {[llength [$best getITerms]] > $leaf_limit} {
        set leaves [lsearch -all -inline -not -exact $leaves $best]
    }
    puts [format "eco: %s/%s on leaf %s, %.1f um from its nearest sink, now %d pins" [$inst getName] $pin \
        [$best getName] [ord::dbu_to_microns $best_distance] [llength [$best getITerms]]]
}
foreach register [dict get $patch registers] {
    if {[dict get $register clock_gate]} {
        set gate [find_inst [dict get $register name]]
        set loads [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}]
        [[$gate findITerm GCLK] getNet] setSigType CLOCK
        puts "eco: clock gate [$gate getName] drives $loads registers"
    }
}

# SCAN
# Each new flop joins the chain at the link between two top flops that lies
# nearest it, and the flops that share a link go in behind its first flop,
# ordered from it outwards and back. The chains' file is written again.
set channel [open $release_dir/scan_chains.txt]
set chains {}
foreach line [split [string trim [read $channel]] \n] {
    lappend chains [lrange $line 1 end]
}
close $channel

set links {}
for {set index 0} {$index < [llength $chains]} {incr index} {
    set stages [lindex $chains $index]
    for {set position 0} {$position < [llength $stages] - 1} {incr position} {
        set name [lindex $stages $position]
        set next [lindex $stages [expr {$position + 1}]]
        if {[string first : $name] >= 0 || [string first : $next] >= 0} {
            continue
        }
        set head [$block findInst $name]
        set tail [$block findInst $next]
        if {$head eq "NULL" || $tail eq "NULL" || ![string match SDF* [[$head getMaster] getName]] ||
            ![string match SDF* [[$tail getMaster] getName]]} {
            continue
        }
        lappend links [list $index $position {*}[inst_centre $head]]
    }
}

set groups {}
foreach flop $new_flops {
    lassign [inst_centre $flop] x y
    set best ""
    foreach link $links {
        lassign $link index position head_x head_y
        set distance [expr {abs($x - $head_x) + abs($y - $head_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $index $position]
            set best_distance $distance
        }
    }
    dict lappend groups $best [list $flop $best_distance]
}

# Links later in a chain go first, so that the positions of earlier ones hold.
foreach key [lsort -decreasing -command {apply {{a b} {
        set by_chain [expr {[lindex $a 0] - [lindex $b 0]}]
        expr {$by_chain ? $by_chain : [lindex $a 1] - [lindex $b 1]}}}} [dict keys $groups]] {
    lassign $key chain_index position
    set stages [lindex $chains $chain_index]
    set head [$block findInst [lindex $stages $position]]
    set tail [$block findInst [lindex $stages [expr {$position + 1}]]]
    set out {}
    set back {}
    set count 0
    foreach entry [lsort -integer -index 1 [dict get $groups $key]] {
        if {$count % 2} {
            set back [linsert $back 0 [lindex $entry 0]]
        } else {
            lappend out [lindex $entry 0]
        }
        incr count
    }
    set order [concat $out $back]
    set net [[$head findITerm QN] getNet]
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }
    set tail_input [$tail findITerm SI]
    $tail_input disconnect
    $tail_input connect $net
    lset chains $chain_index [concat [lrange $stages 0 $position] [lmap flop $order {$flop getName}] \
        [lrange $stages [expr {$position + 1}] end]]
    puts "eco: [llength $order] new flops in chain $chain_index behind [$head getName]"
}

set channel [open $build_dir/scan_chains.txt w]
set index 0
foreach stages $chains {
    puts $channel "$index [join $stages { }]"
    incr index
}
close $channel

# LIST OF NEW CELLS
set channel [open $build_dir/eco_cells.txt w]
foreach inst $added {
    puts $channel [$inst getName]
}
close $channel

# ROUTE THE CHANGES
legalize_edits $before
estimate_parasitics -placement
set drc_file $report_dir/7_1_change.drc.rpt
set drc [route_fixed $before $drc_file]
puts "7_1_change: router violations $drc"
save_stage 7_1_change
extract_wires $build_dir/7_1_change.def $build_dir/7_1_change.spef
constrain_on_wires $build_dir/7_1_change.spef
corner_slacks 7_1_change
report_stage 7_1_change
post_status 7_1_change - $drc
