set failures 0
set checked 0

proc report_check {name passed detail} {
    global failures checked
    incr checked
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc finish {} {
    global failures checked
    puts "floorplan: $checked checks, $failures failed"
    exit [expr {$failures ? 1 : 0}]
}

proc stop {detail} {
    report_check inputs 0 $detail
    finish
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# INPUTS
# FLOORPLAN_DEF names the placed DEF, FLOORPLAN_REVISION is A or B, and
# FLOORPLAN_BLOCK_LEF the slice's abstract where the engine is checked.
set def_file [env_or FLOORPLAN_DEF ""]
if {$def_file eq "" || ![file readable $def_file]} {
    stop "no readable DEF in FLOORPLAN_DEF ('$def_file')"
}
set revision [env_or FLOORPLAN_REVISION A]
if {$revision ni {A B}} {
    stop "FLOORPLAN_REVISION is '$revision', not A or B"
}

set def_design ""
set channel [open $def_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*DESIGN\s+(\S+)\s*;} $line -> def_design]} {
        break
    }
}
close $channel
if {$def_design ni {gemv_slice gemv_engine}} {
    stop "$def_file holds design '$def_design', not gemv_slice or gemv_engine"
}

set root [file normalize [file join [file dirname [info script]] ..]]
set kit_lef_dir [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7/lef
set lefs [list $kit_lef_dir/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
    lappend lefs $kit_lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lefs $kit_lef_dir/fakeram_256x128.lef $kit_lef_dir/fakeram7_256x32.lef
if {$def_design eq "gemv_engine"} {
    lappend lefs [env_or FLOORPLAN_BLOCK_LEF $root/build/gemv_slice/abstract/gemv_slice.lef]
}
foreach lef $lefs {
    if {![file readable $lef]} {
        stop "missing LEF $lef"
    }
}

set settings_file $root/flow/$def_design/setup.tcl
if {![file readable $settings_file]} {
    stop "missing flow settings $settings_file"
}

foreach lef $lefs {
    read_lef $lef
}
if {[catch {read_def $def_file} message]} {
    stop "read_def failed: $message"
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# FLOW SETTINGS
# The settings file is plain assignments, run in a safe interpreter so that nothing else can.
set reader [interp create -safe]
set channel [open $settings_file]
set text [read $channel]
close $channel
if {[catch {interp eval $reader $text} message]} {
    stop "cannot read $settings_file: $message"
}
proc setting {name} {
    global reader settings_file
    if {![interp eval $reader [list info exists $name]]} {
        stop "$settings_file does not set $name"
    }
    return [interp eval $reader [list set $name]]
}

proc layer_number {name} {
    if {![regexp {^M(\d)$} $name -> number]} {
        stop "unparsed layer name '$name'"
    }
    return $number
}

proc top_of_range {range} {
    if {![regexp {^M(\d)-M(\d)$} $range -> low high]} {
        stop "unparsed layer range '$range'"
    }
    return $high
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc is_buffer {master} {
    return [regexp {^(BUF|HB)} [$master getName]]
}

proc is_inverter {master} {
    return [regexp {^INV} [$master getName]]
}

# TARGETS
if {$def_design eq "gemv_slice"} {
    set top_signal_layer 5
    set top_supply_layer 5
} else {
    set top_signal_layer 7
    set top_supply_layer 9
}
set utilization_limit [dict get {A 60.0 B 66.0} $revision]
set channel_limit 12.0
set north_south_window {197.0 267.0}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# UTILIZATION
# Standard cells, taps and macros over the core, fill left out.
if {$def_design eq "gemv_slice"} {
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    if {$core_area <= 0} {
        stop "$def_file has no rows, so no core area"
    }
    set masters {}
    foreach inst [concat $cells $macros] {
        lappend masters [$inst getMaster]
    }
    # The limit applies to the stage that FLOORPLAN_UTILIZATION_DEF names, whose
    # outline is the same: the floorplan in revision A, the final layout in B.
    set stage_def [env_or FLOORPLAN_UTILIZATION_DEF $def_file]
    if {$stage_def ne $def_file} {
        if {![file readable $stage_def]} {
            stop "no readable DEF in FLOORPLAN_UTILIZATION_DEF ('$stage_def')"
        }
        set masters {}
        set channel [open $stage_def]
        set inside 0
        while {[gets $channel line] >= 0} {
            if {[regexp {^COMPONENTS\s} $line]} {
                set inside 1
            } elseif {[regexp {^END COMPONENTS} $line]} {
                break
            } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
                set master [[ord::get_db] findMaster $master_name]
                if {$master eq "NULL"} {
                    close $channel
                    stop "$stage_def names master $master_name, which no LEF holds"
                }
                lappend masters $master
            }
        }
        close $channel
        if {![llength $masters]} {
            stop "$stage_def has no components"
        }
    }
    set used 0.0
    foreach master $masters {
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {100.0 * $used / $core_area}]
    report_check utilization [expr {$utilization <= $utilization_limit}] \
        [format "%.1f%% of %.0f um2 in %s (revision %s, at most %.0f%%)" $utilization $core_area \
            [file tail $stage_def] $revision $utilization_limit]
}

# MACROS
# Every macro stands upright, mirrored about its vertical axis at most, inside the die and clear of the others.
set die [$block getDieArea]
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        lappend bad "[$inst getName] is [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend bad "[$inst getName] is not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend bad "[$inst getName] leaves the die"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set one [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
            lappend bad "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
report_check macro_orientation [expr {![llength $bad]}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "[llength $macros] macros in R0 or MY, inside the die, apart"}]

set wanted [expr {$def_design eq "gemv_slice" ? {fakeram_256x128 3 fakeram7_256x32 2} : {fakeram_256x128 8 gemv_slice 4}}]
set found {}
foreach inst $macros {
    dict incr found [[$inst getMaster] getName]
}
set counts [lmap {master count} $wanted {expr {[dict exists $found $master] ? "[dict get $found $master] $master" : "0 $master"}}]
report_check macro_count [expr {[lsort -stride 2 $found] eq [lsort -stride 2 $wanted]}] \
    "[join $counts {, }] (wanted [join [lmap {master count} $wanted {list $count $master}] {, }])"

# Slices face the column: the west pair as drawn, the east pair mirrored.
if {$def_design eq "gemv_engine"} {
    set bad {}
    set slices {}
    foreach {name orientation} {u_slice0 R0 u_slice1 MY u_slice2 R0 u_slice3 MY} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend bad "no instance $name"
            continue
        }
        if {[[$inst getMaster] getName] ne "gemv_slice"} {
            lappend bad "$name is [[$inst getMaster] getName]"
            continue
        }
        dict set slices $name [$inst getBBox]
        if {[$inst getOrient] ne $orientation} {
            lappend bad "$name is [$inst getOrient], not $orientation"
        }
    }
    if {[dict size $slices] == 4} {
        set box0 [dict get $slices u_slice0]
        set box1 [dict get $slices u_slice1]
        set box2 [dict get $slices u_slice2]
        set box3 [dict get $slices u_slice3]
        if {[$box0 xMax] > [$box1 xMin] || [$box2 xMax] > [$box3 xMin]} {
            lappend bad "u_slice0 and u_slice2 must lie west of u_slice1 and u_slice3"
        }
        if {[$box2 yMax] > [$box0 yMin] || [$box3 yMax] > [$box1 yMin]} {
            lappend bad "u_slice0 and u_slice1 must lie north of u_slice2 and u_slice3"
        }
    }
    report_check slice_placement [expr {![llength $bad]}] \
        [expr {[llength $bad] ? [join $bad "; "] : "u_slice0 and u_slice2 west in R0, u_slice1 and u_slice3 east in MY"}]

    # CHANNELS
    if {[dict size $slices] == 4} {
        set west [um [expr {[$box0 yMin] - [$box2 yMax]}]]
        set east [um [expr {[$box1 yMin] - [$box3 yMax]}]]
        set widest [expr {max($west, $east)}]
        report_check channels [expr {$widest <= $channel_limit && min($west, $east) >= 0}] \
            [format "north to south %.2f um west, %.2f um east (at most %.0f um)" $west $east $channel_limit]
    } else {
        report_check channels 0 "the four slices are not all found"
    }
}

# KEEP-OUTS
# No standard cell but a tap stands within the flow's macro halo of a macro edge.
set halo [setting macro_halo]
if {![string is double -strict $halo] || $halo <= 0} {
    stop "unparsed macro_halo '$halo' in $settings_file"
}
set margin [expr {round($halo * $dbu)}]
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach cell $cells {
        if {[$cell getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        if {[string match {CORE_WELLTAP} [[$cell getMaster] getType]] || [string match {ENDCAP*} [[$cell getMaster] getType]]} {
            continue
        }
        set other [$cell getBBox]
        if {[$other xMin] < $x1 && $x0 < [$other xMax] && [$other yMin] < $y1 && $y0 < [$other yMax]} {
            lappend intruders "[$cell getName] at [$inst getName]"
        }
    }
}
report_check keepout [expr {![llength $intruders]}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells within $halo um of a macro: [join [lrange $intruders 0 2] {; }]" \
        : "no cell within $halo um of [llength $macros] macros"}]

# PIN SIDES
# A pin's side is the die edge that its shape touches.
proc pin_side {bterm} {
    global die
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { lappend sides west }
            if {[$box xMax] >= [$die xMax]} { lappend sides east }
            if {[$box yMin] <= [$die yMin]} { lappend sides south }
            if {[$box yMax] >= [$die yMax]} { lappend sides north }
        }
    }
    return [lsort -unique $sides]
}

proc pin_center_x {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    return ""
}

set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr counted
    set name [$bterm getName]
    if {$def_design eq "gemv_slice"} {
        set wanted east
    } elseif {[string match w_* $name]} {
        set wanted west
    } elseif {[string match a_* $name]} {
        set wanted east
    } elseif {[string match r_* $name]} {
        set wanted south
    } else {
        set wanted north
    }
    set sides [pin_side $bterm]
    if {$sides ne $wanted} {
        lappend misplaced "$name on [expr {[llength $sides] ? [join $sides +] : {no edge}}], not $wanted"
        continue
    }
    if {$def_design eq "gemv_engine" && $wanted in {north south}} {
        set x [pin_center_x $bterm]
        lassign $north_south_window low high
        if {$x < $low || $x > $high} {
            lappend misplaced [format "%s at x = %.2f um, outside %.0f to %.0f um" $name $x $low $high]
        }
    }
}
if {$def_design eq "gemv_slice"} {
    set rule "every signal pin on the column (east) edge"
} else {
    set rule "weight input west, activation load east, result drain south, the rest north, north and south within x = 197 to 267 um"
}
report_check pin_sides [expr {![llength $misplaced] && $counted}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] pins misplaced: [join [lrange $misplaced 0 7] {; }]" : "$counted pins, $rule"}]

# ROUTING LAYERS
# The flow's signal and clock ranges, the pins, and every wire of the DEF.
set bad {}
foreach name {signal_layers clock_layers} {
    set high [top_of_range [setting $name]]
    if {$high > $top_signal_layer} {
        lappend bad "$name [setting $name] reaches M$high"
    }
}
foreach bterm [$block getBTerms] {
    set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply_layer : $top_signal_layer}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[layer_number $layer] > $limit} {
                lappend bad "pin [$bterm getName] on $layer"
            }
        }
    }
}
set section ""
set highest {signal 0 supply 0}
set channel [open $def_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(SPECIALNETS|NETS)\s+\d+} $line -> section]} {
        continue
    }
    if {[regexp {^\s*END\s+(SPECIALNETS|NETS)} $line]} {
        set section ""
        continue
    }
    if {$section eq ""} {
        continue
    }
    set kind [expr {$section eq "NETS" ? "signal" : "supply"}]
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(M\d)\y} $line] {
        set number [layer_number $layer]
        if {$number > [dict get $highest $kind]} {
            dict set highest $kind $number
        }
    }
}
close $channel
if {[dict get $highest signal] > $top_signal_layer} {
    lappend bad "signal wires on M[dict get $highest signal]"
}
if {[dict get $highest supply] > $top_supply_layer} {
    lappend bad "supply wires on M[dict get $highest supply]"
}
set wires [expr {[dict get $highest signal] ? "signal wires up to M[dict get $highest signal]" : "no signal wires yet"}]
append wires [expr {[dict get $highest supply] ? ", supply wires up to M[dict get $highest supply]" : ", no supply wires"}]
report_check routing_layers [expr {![llength $bad]}] \
    [expr {[llength $bad] ? [join $bad "; "] : "signal and clock up to M$top_signal_layer, supply up to M$top_supply_layer, $wires"}]

# SCAN FLOPS
# ASAP7 scan flops are SDF*, plain flops DFF*.
set plain {}
set scan_flops {}
set gates {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        lappend plain [$inst getName]
    } elseif {[string match SDF* $master]} {
        lappend scan_flops $inst
    } elseif {[string match ICG* $master]} {
        lappend gates $inst
    }
}
report_check scan_flops [expr {![llength $plain] && [llength $scan_flops]}] \
    [expr {[llength $plain] ? "[llength $plain] plain flops, such as [join [lrange $plain 0 2] {, }]" \
        : [llength $scan_flops] ? "[llength $scan_flops] flops, all scan flops" : "no flops"}]

# SCAN ENABLE
# scan_en must reach the SE pin of every scan flop and clock gate, and the slices' scan_en,
# through buffers and inverter pairs alone, so that every pin sees it upright.
set enable [$block findBTerm scan_en]
if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    report_check scan_enable 0 "no scan_en port"
} else {
    set reached {}
    set inverted {}
    set waiting [list [list [$enable getNet] 0]]
    set seen {}
    while {[llength $waiting]} {
        lassign [lindex $waiting 0] net parity
        set waiting [lrange $waiting 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_buffer $master] || [is_inverter $master]} {
                set next [expr {[is_inverter $master] ? 1 - $parity : $parity}]
                foreach out [$inst getITerms] {
                    if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend waiting [list [$out getNet] $next]
                    }
                }
            } elseif {$parity} {
                dict set inverted "[$inst getName]/[[$iterm getMTerm] getName]" 1
            } else {
                dict set reached "[$inst getName]/[[$iterm getMTerm] getName]" 1
            }
        }
    }
    set missing {}
    foreach inst [concat $scan_flops $gates] {
        if {![dict exists $reached "[$inst getName]/SE"]} {
            lappend missing [$inst getName]
        }
    }
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "gemv_slice" && ![dict exists $reached "[$inst getName]/scan_en"]} {
            lappend missing [$inst getName]/scan_en
        }
    }
    set detail "reaches [llength $scan_flops] scan flops and [llength $gates] clock gates"
    if {[llength $missing]} {
        set detail "[llength $missing] not reached upright, such as [join [lrange $missing 0 2] {, }]"
    }
    if {[dict size $inverted]} {
        append detail ", [dict size $inverted] pins see it inverted"
    }
    report_check scan_enable [expr {![llength $missing]}] $detail
}

# SCAN CHAINS
# Each chain runs from scan_in[i] to scan_out[i], flop SI to flop QN, through buffers, inverters
# and lockup latches, and through a slice from its scan_in[k] to its scan_out[k].
proc chain_targets {net} {
    set found {}
    set waiting [list $net]
    set seen {}
    while {[llength $waiting]} {
        set net [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* [$master getName]] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[$master getName] eq "gemv_slice" && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                lappend found [list slice $inst $index]
            } elseif {[is_buffer $master] || [is_inverter $master] || ([string match DLL* [$master getName]] && $pin eq "D")} {
                foreach out [$inst getITerms] {
                    if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend waiting [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

set chains 0
set broken {}
set on_chain {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
    }
    incr chains
    set net [$bterm getNet]
    set length 0
    set end ""
    while {$net ne "NULL" && $length <= [llength $scan_flops] + 64} {
        set targets [chain_targets $net]
        if {[llength $targets] != 1} {
            set end "[llength $targets] next stages after [$net getName]"
            break
        }
        lassign [lindex $targets 0] kind what extra
        if {$kind eq "port"} {
            set end $what
            break
        }
        if {$kind eq "flop"} {
            incr length
            dict incr on_chain [$what getName]
            set net [output_net $what QN]
        } else {
            set net [output_net $what "scan_out\[$extra\]"]
        }
    }
    if {$end ne "scan_out\[$index\]"} {
        lappend broken "scan_in\[$index\] stops after $length flops ([expr {$end eq {} ? {no end} : $end}])"
    }
}
set twice [llength [lmap {name count} $on_chain {expr {$count > 1 ? $name : [continue]}}]]
set off_chain [expr {[llength $scan_flops] - [dict size $on_chain]}]
if {$twice} {
    lappend broken "$twice flops on more than one chain"
}
if {$off_chain} {
    lappend broken "$off_chain scan flops on no chain"
}
if {!$chains} {
    lappend broken "no scan_in ports"
}
report_check scan_chains [expr {![llength $broken]}] \
    [expr {[llength $broken] ? [join [lrange $broken 0 3] "; "] : "$chains chains hold all [dict size $on_chain] scan flops"}]

finish
