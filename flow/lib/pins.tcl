# PIN ORDER
# Port bits matching each pattern in turn, by port name and then by bit, so that
# a bus lies in order along the edge.
proc interface_bits {patterns} {
    set bits {}
    set taken {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND} || [dict exists $taken $name]} {
                continue
            }
            if {![regexp {^([^\[]+)(\[([0-9]+)\])?$} $name -> base - bit]} {
                continue
            }
            if {[string match $pattern $base]} {
                if {$bit eq ""} {
                    set bit -1
                }
                lappend found [list $base $bit $name]
                dict set taken $name 1
            }
        }
        foreach entry [lsort -index 1 -integer [lsort -index 0 $found]] {
            lappend bits [lindex $entry 2]
        }
    }
    return $bits
}

# PIN ROWS
# Places pins one after another along an edge: left and right edges run down from
# start, top and bottom edges run east from start, one pin every step microns.
# Returns the position after the last pin.
proc place_pin_row {bits edge layer start step} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set position $start
    foreach bit $bits {
        switch $edge {
            left   { set location [list 0 $position] }
            right  { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
            bottom { set location [list $position 0] }
            top    { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
        }
        place_pin -pin_name $bit -layer $layer -location $location -force_to_die_boundary
        if {$edge in {left right}} {
            set position [expr {$position - $step}]
        } else {
            set position [expr {$position + $step}]
        }
    }
    return $position
}

# The nearest track of a pin layer at or below a position
proc track_below {layer position} {
    global kit_pin_tracks
    lassign [dict get $kit_pin_tracks $layer] offset pitch
    expr {$offset + [snap_down [expr {$position - $offset}] $pitch]}
}

# Snaps a length up or down to a multiple of a pitch.
proc snap_up {value pitch} {
    expr {ceil($value / $pitch - 1e-9) * $pitch}
}

proc snap_down {value pitch} {
    expr {floor($value / $pitch + 1e-9) * $pitch}
}
