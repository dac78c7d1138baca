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
