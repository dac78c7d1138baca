# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers around them. Their clock pins are taken off before
# the tree is built. Afterwards each gets a buffer of its own beside the pin,
# driven from the net that feeds the nearest leaf buffer of the register tree,
# so that it is clocked with the registers. On the leaf net itself the 25 fF
# pin came about 100 ps late.
proc detach_macro_clocks {master_pattern pin} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $master_pattern [[$inst getMaster] getName]]} {
            continue
        }
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        # An SRAM behind a clock gate of its own is moved with its gate.
        set driver ""
        if {![llength [$net getBTerms]]} {
            set driver [net_driver $net]
        }
        if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]] && [llength [$net getITerms]] == 2} {
            set iterm [$driver findITerm CLK]
            set net [$iterm getNet]
            lappend detached [list $driver CLK [$net getName]]
        } else {
            lappend detached [list $inst $pin [$net getName]]
        }
        $iterm disconnect
    }
    return $detached
}

proc attach_macro_clocks {detached} {
    set block [ord::get_db_block]
    set index 0
    foreach entry $detached {
        lassign $entry inst pin root_name
        set iterm [$inst findITerm $pin]
        lassign [iterm_centre $iterm] x y
        set best ""
        set best_distance ""
        foreach net [clock_leaf_nets [$block findNet $root_name]] {
            lassign [net_driver_centre $net] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "clock: no register tree under $root_name for [$inst getName]"
        }
        set leaf_buffer [net_driver $best]
        set parent [[lindex [lmap term [$leaf_buffer getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
        set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_$index"]
        lassign [inst_centre $inst] centre_x
        set side [expr {$x < $centre_x ? -1 : 1}]
        $buffer setLocation [expr {$x + $side * [ord::microns_to_dbu 2.0]}] $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "clknet_macro_$index"]
        $net setSigType CLOCK
        foreach term [$buffer getITerms] {
            if {[$term isInputSignal]} {
                $term connect $parent
            } elseif {[$term isOutputSignal]} {
                $term connect $net
            }
        }
        $iterm connect $net
        puts [format "clock: [$inst getName]/$pin on [$buffer getName] from [$parent getName], beside leaf [$leaf_buffer getName] %.1f um away" \
            [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
        incr index
    }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "clock: net [$net getName] has no driver"
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver_centre {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [inst_centre [$iterm getInst]]
        }
    }
    return {0 0}
}

# Nets below a root through the tree's buffers and inverters, not through clock
# gates, that clock registers
proc clock_leaf_nets {root} {
    set leaves {}
    set waiting [list $root]
    while {[llength $waiting]} {
        set net [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            if {[string match SDF* $name] || [string match DLL* $name]} {
                incr registers
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend waiting [$out getNet]
                    }
                }
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

# LATENCY
# Clock arrival at the registers' clock pins, as count, earliest, mean and latest
# in ps, from the corner and parasitics loaded. Clock gates and macros are left out.
proc register_latency {{clock clk}} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![regexp {^(SDF|DFF|DLL)} $master]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {![llength $clocks] || [get_name [lindex $clocks 0]] ne $clock} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {![llength $arrivals]} {
        error "clock: no registers on $clock"
    }
    set total 0.0
    foreach arrival $arrivals {
        set total [expr {$total + $arrival}]
    }
    list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [expr {$total / [llength $arrivals]}] \
        [tcl::mathfunc::max {*}$arrivals]
}

proc write_latency {file corner {clock clk}} {
    lassign [register_latency $clock] count earliest mean latest
    set line [format "%s %s registers %d earliest %.1f mean %.1f latest %.1f skew %.1f" \
        $corner $clock $count $earliest $mean $latest [expr {$latest - $earliest}]]
    puts "clock: $line"
    set channel [open $file w]
    puts $channel $line
    close $channel
}

# Mean latency of a hardened block's registers behind its clock pin, from the
# line that its flow wrote beside the timing view
proc block_latency {file} {
    set channel [open $file]
    set line [gets $channel]
    close $channel
    if {![regexp {mean ([0-9.]+)} $line -> mean]} {
        error "clock: no mean latency in $file"
    }
    return $mean
}

# GATES MOVED UP THE TREE
# Clock pins of the registers behind a gate, through the tree's buffers
proc registers_behind {gate} {
    set pins {}
    set waiting [list [[$gate findITerm GCLK] getNet]]
    while {[llength $waiting]} {
        set net [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF|DLL)} $master]} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                lappend waiting [[$inst getFirstOutput] getNet]
            }
        }
    }
    return $pins
}

proc mean_arrival {pin_names} {
    set total 0.0
    foreach name $pin_names {
        set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}]
    }
    expr {$total / max([llength $pin_names], 1)}
}

# The builder clocks every branch as late as the deepest one. A gate whose
# registers must be clocked at the mean instead is moved to the net of the tree
# above it whose arrival puts them there, nearest first where arrivals tie: each
# um of wire counts as $cost ps.
proc move_gate_up {gate target candidates cost {pin CLK} {behind ""}} {
    set name [$gate getName]
    set clock_pin [$gate findITerm $pin]
    if {$behind eq ""} {
        set behind [expr {[mean_arrival [registers_behind $gate]] - [get_property [get_pins $name/$pin] arrival_max_rise]}]
    }
    set wanted [expr {$target - $behind}]
    lassign [inst_centre $gate] gate_x gate_y
    if {[[$gate getMaster] isBlock]} {
        lassign [iterm_centre $clock_pin] gate_x gate_y
    }
    set best ""
    set best_score ""
    foreach net $candidates {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            set arrival 0.0
            lassign [bterm_centre [lindex [$net getBTerms] 0]] x y
        } else {
            set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
            lassign [inst_centre [$driver getInst]] x y
        }
        set distance [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
        set score [expr {abs($arrival - $wanted) + $cost * $distance}]
        if {$best eq "" || $score < $best_score} {
            set best $net
            set best_score $score
        }
    }
    $clock_pin disconnect
    $clock_pin connect $best
    puts [format "clock: %s moved to %s, its registers %.1f ps behind it, aiming at %.1f ps" \
        $name [$best getName] $behind $target]
}

# Nets of a tree from its root net down, through buffers only
proc tree_nets {root} {
    set nets [list $root]
    set waiting [list $root]
    while {[llength $waiting]} {
        set net [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                set output [[$inst getFirstOutput] getNet]
                lappend nets $output
                lappend waiting $output
            }
        }
    }
    return $nets
}
