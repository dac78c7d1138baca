# ECO ON A ROUTED DATABASE
# Procedures of the ECO stage that follows routing, shared by both levels.

# CELLS AT THE MARKERS
# A marker's cells are those with a pin on one of its nets within half a micron of it.
proc marker_cells {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $file]
    set text [read $channel]
    close $channel
    set cells {}
    foreach {- sources x0 y0 x1 y1} [regexp -all -inline \
            {srcs:([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
        set reach [expr {round(0.5 * $dbu)}]
        set box [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
            [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
        foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                set pin [$iterm getBBox]
                if {[$pin xMax] < [lindex $box 0] || [$pin xMin] > [lindex $box 2] ||
                    [$pin yMax] < [lindex $box 1] || [$pin yMin] > [lindex $box 3]} {
                    continue
                }
                set inst [$iterm getInst]
                if {![[$inst getMaster] isBlock] && [$inst getName] ni $cells} {
                    lappend cells [$inst getName]
                }
            }
        }
    }
    return $cells
}

# Another drive of the same cell and flavour, whose pins lie elsewhere, or none
proc other_drive {master_name} {
    if {![regexp {^(.*)x([0-9p]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> family drive suffix]} {
        return ""
    }
    set db [ord::get_db]
    foreach candidate [list ${family}x2$suffix ${family}x3$suffix ${family}x1$suffix] {
        if {$candidate ne $master_name && [$db findMaster $candidate] ne "NULL"} {
            return $candidate
        }
    }
    return ""
}

# The threshold flavours of a cell share one layout, so a swap between them leaves
# its wires as they are.
proc footprint {inst} {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
    return $name
}

# Every cell's footprint, place and nets before the edits, to find what they changed
proc cell_snapshot {} {
    set block [ord::get_db_block]
    set snapshot {}
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend nets [$net getName]
            }
        }
        dict set snapshot [$inst getName] [list [footprint $inst] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $snapshot
}

proc touched_nets {before} {
    set block [ord::get_db_block]
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend nets [$net getName]
            }
        }
        set now [list [footprint $inst] [$inst getLocation] [$inst getOrient] $nets]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        foreach net $nets {
            dict set touched $net 1
        }
        if {[dict exists $before $name]} {
            foreach net [lindex [dict get $before $name] 3] {
                dict set touched $net 1
            }
        }
    }
    foreach name [dict keys $before] {
        if {[$block findInst $name] eq "NULL"} {
            foreach net [lindex [dict get $before $name] 3] {
                dict set touched $net 1
            }
        }
    }
    # A repair whose steps were all taken back can still leave the nets it tried
    # without their detailed wires (GRT-1347), so every net of two pins or more
    # that has no wire is routed again as well.
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            dict set touched [$net getName] 1
        }
    }
    set nets {}
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# ROUTER MARKERS
# A cell whose pins the router cannot reach cleanly gets another drive, which has its
# pins elsewhere; a cell with no other drive moves two sites along its row.
proc mend_markers {file} {
    set block [ord::get_db_block]
    set marked [marker_cells $file]
    foreach name $marked {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set other [other_drive $master]
        if {$other ne ""} {
            $inst swapMaster [[ord::get_db] findMaster $other]
            puts "eco: $name $master -> $other"
        } else {
            lassign [$inst getLocation] x y
            set site_width [[[$inst getMaster] getSite] getWidth]
            $inst setLocation [expr {$x + 2 * $site_width}] $y
            puts "eco: $name $master moved two sites"
        }
    }
    return [llength $marked]
}

# Only the edited cells move: the others are locked around the legalization.
proc legalize_edits {before} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
            [lrange [dict get $before $name] 0 2] eq [list [footprint $inst] [$inst getLocation] [$inst getOrient]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# The nets that the edits touched lose their wires and are routed again.
proc route_edits {before drc_file} {
    global top_layer bottom_layer
    set nets [touched_nets $before]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [llength $nets] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $drc_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    return [count_drc $drc_file]
}

# HOLD BUFFERS ON LATE PATHS
# Hold is repaired before routing on estimated clock wires, which put many capture
# registers later than they are, so paths from the input ports carry more hold
# buffers than the extracted wires need, and each costs about twice at SS what it
# gives at FF. On every end that misses setup, buffers of the hold chain in front of
# it are taken out while the FF hold slack that each one gives stays in hand.
proc report_text {args} {
    sta::with_output_to_variable text $args
    return $text
}

proc path_delays {text} {
    set delays {}
    foreach {- delay name} [regexp -all -inline -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+[\^v]\s+([^/\s]+)/\S+\s+\(} $text] {
        dict set delays $name $delay
    }
    set slack ""
    regexp -line {^\s*([-0-9.]+)\s+slack} $text -> slack
    list $slack $delays
}

# Hold buffers on the chain of buffers that ends at a pin
proc hold_chain {pin_name} {
    set block [ord::get_db_block]
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        # The database keeps the brackets of flattened names escaped.
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        return {}
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set chain {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            break
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        if {[string match hold* [$driver getName]]} {
            lappend chain [$driver getName]
        }
        set iterm [$driver findITerm A]
    }
    return $chain
}

# FF hold slack of an end, less what the buffers taken off so far cost it
proc hold_budget {end} {
    global hold_budgets
    if {![dict exists $hold_budgets $end]} {
        lassign [path_delays [report_text report_checks -path_delay min -corner FF -to $end -digits 2]] slack
        dict set hold_budgets $end [expr {$slack eq "" ? -1e9 : $slack}]
    }
    return [dict get $hold_budgets $end]
}

proc trim_hold_buffers {hold_reserve} {
    global hold_budgets
    set hold_budgets {}
    set ends {}
    set text [report_text report_checks -path_delay max -corner SS -group_path_count 5000 \
        -endpoint_path_count 1 -slack_max 0 -format end -digits 2]
    foreach {- name} [regexp -all -inline -line {^(\S+/\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+} $text] {
        lappend ends $name
    }
    # A buffer may serve several ends, and its removal counts at each of them.
    set gains {}
    set removed {}
    foreach end $ends {
        set chain [hold_chain $end]
        if {![llength $chain]} {
            continue
        }
        lassign [path_delays [report_text report_checks -path_delay max -corner SS -to $end -digits 2]] setup late
        lassign [path_delays [report_text report_checks -path_delay min -corner FF -to $end -digits 2]] - early
        if {$setup eq ""} {
            continue
        }
        if {[dict exists $gains $end]} {
            set setup [expr {$setup + [dict get $gains $end]}]
        }
        foreach name $chain {
            if {$setup >= 0 || $name in $removed || ![dict exists $late $name] || ![dict exists $early $name]} {
                continue
            }
            set cost [dict get $early $name]
            set served [lmap pin [get_fanout -from [get_pins $name/Y] -endpoints_only] {get_full_name $pin}]
            set enough 1
            foreach other $served {
                if {[hold_budget $other] - $cost < $hold_reserve} {
                    set enough 0
                    break
                }
            }
            if {!$enough} {
                continue
            }
            foreach other $served {
                dict set hold_budgets $other [expr {[hold_budget $other] - $cost}]
                dict incr gains $other 0
                dict set gains $other [expr {[dict get $gains $other] + [dict get $late $name]}]
            }
            set setup [expr {$setup + [dict get $late $name]}]
            lappend removed $name
        }
    }
    if {[llength $removed]} {
        remove_buffers [get_cells $removed]
    }
    puts "eco: [llength $removed] hold buffers taken off [llength $ends] ends that miss setup"
}

# HOLD BUFFERS IN EXCESS
# Hold repair before routing pads ends on estimated wires and clocks, and many
# ends then hold with tens of ps to spare on the extracted ones. Each hold buffer
# that every end it serves can spare at both corners, with the reserve kept, comes
# off. Hold repair afterwards mends any end that the extracted wires then miss.
proc hold_slack_at {corner end} {
    lassign [path_delays [report_text report_checks -path_delay min -corner $corner -to $end -digits 2]] slack delays
    list [expr {$slack eq "" ? -1e9 : $slack}] $delays
}

proc trim_excess_hold_buffers {hold_reserve} {
    set budgets {}
    set removed {}
    set buffers [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match hold* [$inst getName]] ? [$inst getName] : [continue]}}]]
    foreach name $buffers {
        set served [lmap pin [get_fanout -from [get_pins $name/Y] -endpoints_only] {get_full_name $pin}]
        if {![llength $served]} {
            continue
        }
        set costs {}
        set enough 1
        foreach end $served {
            foreach corner {FF SS} {
                if {![dict exists $budgets $end $corner]} {
                    lassign [hold_slack_at $corner $end] slack delays
                    dict set budgets $end $corner $slack
                    dict set budgets $end $corner.delays $delays
                }
                set delays [dict get $budgets $end $corner.delays]
                if {![dict exists $delays $name]} {
                    set enough 0
                    break
                }
                set cost [dict get $delays $name]
                if {[dict get $budgets $end $corner] - $cost < $hold_reserve} {
                    set enough 0
                    break
                }
                lappend costs $end $corner $cost
            }
            if {!$enough} {
                break
            }
        }
        if {!$enough} {
            continue
        }
        foreach {end corner cost} $costs {
            dict set budgets $end $corner [expr {[dict get $budgets $end $corner] - $cost}]
        }
        lappend removed $name
    }
    if {[llength $removed]} {
        remove_buffers [get_cells $removed]
    }
    puts "eco: [llength $removed] of [llength $buffers] hold buffers taken off ends that hold without them"
    return [llength $removed]
}

# HOLD FLOOR
# Hold repair with a margin of 0 or more pads every end that holds narrowly,
# over a thousand on the slice. Ends that hold by less than the floor get one
# buffer each in front of their pin instead, where setup can spare it. With a
# list of start points, only the ends of paths from them are padded.
proc pad_hold_ends {floor setup_reserve {from {}} {prefix hold_floor}} {
    set start [expr {[llength $from] ? [list -from $from] : {}}]
    set text [report_text report_checks -path_delay min {*}$start -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max $floor -format end -digits 2]
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set padded 0
    foreach {- name} [regexp -all -inline -line {^(\S+/\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+(?:\s+\((?:MET|VIOLATED)\))?\s*$} $text] {
        lassign [path_delays [report_text report_checks -path_delay max -to $name -digits 2]] setup
        if {$setup ne "" && $setup < $setup_reserve} {
            continue
        }
        set slash [string last / $name]
        set inst_name [string range $name 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        set buffer [odb::dbInst_create $block $cell ${prefix}_$padded]
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${prefix}_net_$padded]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $iterm disconnect
        $iterm connect $output
        incr padded
    }
    puts "eco: $padded ends that held by less than $floor ps padded with one buffer each"
}
