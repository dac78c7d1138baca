# SCAN FLOP SWAP
# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same size and flavour under
# its own name. Both have only QN, so the stored value keeps its polarity. SE goes
# to the scan enable, and SI stays open until the chains are stitched by location.
set scan_twins {
    DFFHQNx1 SDFHx1  DFFHQNx2 SDFHx2  DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1  DFFLQNx2 SDFLx2  DFFLQNx3 SDFLx3
}

proc scan_twin_master {master_name} {
    global scan_twins
    if {![regexp {^(DFF[HL]QNx[0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> kind flavour]} {
        return ""
    }
    set twin [dict get $scan_twins $kind]_ASAP7_75t_$flavour
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} {
        error "scan swap: no master $twin for $master_name"
    }
    return $master
}

proc swap_scan_flops {scan_enable_port} {
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm $scan_enable_port] getNet]
    set swapped 0
    set left {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![string match DFF* $name]} {
            continue
        }
        set twin [scan_twin_master $name]
        if {$twin eq ""} {
            lappend left "[$inst getName] ($name)"
            continue
        }
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set connections [[$iterm getMTerm] getName] $net
            }
        }
        set inst_name [$inst getName]
        set group [$inst getGroup]
        set region [$inst getRegion]
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $inst_name]
        dict for {pin net} $connections {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_enable
        if {$group ne "NULL"} {
            $group addInst $scan_flop
        }
        incr swapped
    }
    if {[llength $left]} {
        error "scan swap: [llength $left] flops without a scan twin, first [lindex $left 0]"
    }
    puts "scan swap: $swapped flops now have a scan twin"
    return $swapped
}

# Every clock gate takes the scan enable on SE, so that shift clocks every flop.
# Gates that synthesis inferred have SE on a tie cell, which goes once unloaded.
proc connect_gate_test_enables {scan_enable_port} {
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm $scan_enable_port] getNet]
    set gates 0
    set ties {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set test_enable [$inst findITerm SE]
        set net [$test_enable getNet]
        if {$net eq $scan_enable} {
            incr gates
            continue
        }
        if {$net ne "NULL"} {
            $test_enable disconnect
            lappend ties $net
        }
        $test_enable connect $scan_enable
        incr gates
    }
    foreach net [lsort -unique $ties] {
        remove_idle_tie $net
    }
    puts "scan swap: $gates clock gates take $scan_enable_port on SE"
}

proc remove_idle_tie {net} {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach driver $drivers {
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        odb::dbNet_destroy $net
    }
}

# SCAN CHAINS
# Chains are stitched by location after the first global placement. Every SDFH
# drives the next SI from its QN, so each flop inverts the chain.
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc bterm_centre {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Port or clock gate output that a flop's clock comes from, through buffers,
# inverters and clock gates
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set input $iterm
            }
        }
        if {$input eq ""} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

# A synchronizer's first stage samples another domain, so it never ends a chain.
proc is_first_stage {inst} {
    regexp {(^|\.)stage1\$} [$inst getName]
}

# Splits flops into count groups of near-equal size by y, north first, and orders
# each group out along its north half and back along its south half, so that a
# chain leaves and returns on the side given by home_x (east or west). Along that
# way a chain takes the flops of one clock branch in a row: those behind one
# clock gate, or on one net and in one tile of $scan_tile um. Neighbours in a
# chain are then clocked alike, and the shift path from one QN to the next SI
# needs no hold buffers for skew between far branches.
set scan_tile 20.0

proc clock_branch {inst} {
    global scan_tile
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return none
    }
    set loads [llength [$net getITerms]]
    if {$loads <= 32} {
        return [$net getName]
    }
    lassign [inst_centre $inst] x y
    set tile [ord::microns_to_dbu $scan_tile]
    return "[$net getName]/[expr {$x / $tile}]/[expr {$y / $tile}]"
}

proc serpentine {entries home} {
    set half [expr {[llength $entries] / 2}]
    set out [lrange $entries 0 [expr {$half - 1}]]
    set back [lrange $entries $half end]
    if {$home eq "east"} {
        concat [lsort -real -decreasing -index 1 $out] [lsort -real -increasing -index 1 $back]
    } else {
        concat [lsort -real -increasing -index 1 $out] [lsort -real -decreasing -index 1 $back]
    }
}

proc chain_groups {flops count home} {
    set placed {}
    foreach inst $flops {
        lassign [inst_centre $inst] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -decreasing -index 2 $placed]
    set total [llength $placed]
    set groups {}
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last [expr {($k + 1) * $total / $count - 1}]
        set branches [dict create]
        foreach entry [lrange $placed $first $last] {
            dict lappend branches [clock_branch [lindex $entry 0]] $entry
        }
        set centres {}
        dict for {branch members} $branches {
            set x 0.0
            set y 0.0
            foreach entry $members {
                set x [expr {$x + [lindex $entry 1]}]
                set y [expr {$y + [lindex $entry 2]}]
            }
            set size [llength $members]
            lappend centres [list $branch [expr {$x / $size}] [expr {$y / $size}]]
        }
        set order {}
        foreach centre [serpentine [lsort -real -decreasing -index 2 $centres] $home] {
            set members [dict get $branches [lindex $centre 0]]
            foreach entry [serpentine [lsort -integer -decreasing -index 2 $members] $home] {
                lappend order [lindex $entry 0]
            }
        }
        lappend groups [end_clear_of_first_stage $order]
    }
    return $groups
}

proc end_clear_of_first_stage {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![is_first_stage [lindex $order $index]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan: a chain holds only synchronizer first stages"
    }
    set tail [lindex $order $index]
    return [concat [lreplace $order $index $index] [list $tail]]
}

# Net on an output pin, made if the pin is open
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Takes a port off its present net (a tie cell's in the RTL) onto a net of its own.
proc free_output_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set loads 0
        foreach iterm [$old getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            remove_idle_tie $old
        }
    }
    set net [odb::dbNet_create $block [plain_name $name]]
    $bterm connect $net
    return $net
}

# scan_out[3] becomes scan_out_3, a name that needs no escape
proc plain_name {name} {
    string map {[ _ ] {}} $name
}

proc input_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Joins the stages of one chain: from the net of scan_in through each stage to the
# net that feeds scan_out. A stage is a flop (SI in, QN out), a latch (D in, Q
# out) or a block {inst chain} (its scan_in and scan_out of that chain).
proc stitch_chain {in_net stages out_net} {
    set net $in_net
    set count [llength $stages]
    for {set index 0} {$index < $count} {incr index} {
        set stage [lindex $stages $index]
        if {[llength $stage] == 2} {
            lassign $stage inst chain
            set input [$inst findITerm "scan_in\[$chain\]"]
            set output_pin "scan_out\[$chain\]"
        } elseif {[string match DLL* [[$stage getMaster] getName]]} {
            set inst $stage
            set input [$inst findITerm D]
            set output_pin Q
        } else {
            set inst $stage
            set input [$inst findITerm SI]
            set output_pin QN
        }
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $net
        if {$index == $count - 1} {
            set drive [$inst findITerm $output_pin]
            set present [$drive getNet]
            if {$present ne "NULL" && [llength [$present getITerms]] == 1 && ![llength [$present getBTerms]]} {
                $drive disconnect
                odb::dbNet_destroy $present
                set present NULL
            }
            if {$present eq "NULL"} {
                $drive connect $out_net
            } else {
                # The last stage's output also feeds logic, so scan_out takes a buffer.
                set buffer [odb::dbInst_create [ord::get_db_block] \
                    [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "[$out_net getName]_buffer"]
                lassign [inst_centre $inst] x y
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                [$buffer findITerm A] connect $present
                [$buffer findITerm Y] connect $out_net
            }
        } else {
            set net [output_net $inst $output_pin]
        }
    }
}

# A lockup latch, open while the clock is low, holds the last bit of a chain
# segment for half a cycle where the chain enters another partition.
proc lockup_latch {name clock_net x y} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
    [$latch findITerm CLK] connect $clock_net
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $latch
}

proc stage_name {stage} {
    if {[llength $stage] == 2} {
        return "[[lindex $stage 0] getName]:[lindex $stage 1]"
    }
    return [$stage getName]
}

# One line a chain: its number, then every stage from scan_in to scan_out.
# Flops shift SI to QN and invert, latches pass D to Q, and NAME:K is chain K of
# block NAME.
proc write_scan_chains {file chains} {
    set channel [open $file w]
    set index 0
    foreach stages $chains {
        puts $channel "$index [join [lmap stage $stages {stage_name $stage}] { }]"
        incr index
    }
    close $channel
}

# Tie cells whose loads all went to the chains
proc remove_idle_ties {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
                break
            }
        }
    }
    return $removed
}
