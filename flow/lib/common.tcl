source $::env(FLOW_DIR)/lib/asap7.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/grid.tcl
source $::env(FLOW_DIR)/lib/pins.tcl
source $::env(FLOW_DIR)/lib/clock.tcl

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# LIBRARIES
# One corner, or several for the stages that repair hold at the fast corner too:
# each then has its own libraries, and SS stays first for setup.
proc load_kit {corners} {
    global kit_tech_lef
    read_lef $kit_tech_lef
    foreach lef [kit_cell_lefs {L R SL}] {
        read_lef $lef
    }
    foreach macro $::env(MACROS) {
        read_lef [kit_macro_lef $macro]
    }
    foreach view $::env(BLOCK_LEFS) {
        read_lef $view
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            load_liberty $corner -corner $corner
        }
    } else {
        load_liberty $corners
    }
}

proc load_liberty {corner args} {
    foreach file [kit_liberty $corner {L R SL} {L R}] {
        read_liberty {*}$args $file
    }
    foreach macro $::env(MACROS) {
        read_liberty {*}$args [kit_macro_liberty $macro]
    }
    foreach view [block_liberty $corner] {
        read_liberty {*}$args $view
    }
}

# Timing views of hardened blocks, one file for each corner: NAME_CORNER.lib
proc block_liberty {corner} {
    set files {}
    foreach view $::env(BLOCK_LIBS) {
        lappend files [string map [list _SS.lib _$corner.lib] $view]
    }
    return $files
}

# DESIGN AND STAGES
proc load_netlist {} {
    global design
    read_verilog $::env(NETLIST)
    link_design $design
    load_constraints $::env(SDC_FILE)
}

proc load_constraints {sdc} {
    read_sdc $sdc
    run_hook constraints
}

proc load_stage {stage} {
    global build_dir
    read_db $build_dir/$stage.odb
    load_constraints $::env(SDC_FILE)
}

# CONSTRAINTS ON EXTRACTED WIRES
# A routed stage is timed as sign-off times it: at each of signoff_corners, with
# the port budgets counted from the register nearest the mean clock arrival on
# its extracted wires. The constraints are therefore read after the parasitics,
# and the parasitics once more after them, since a load that the constraints set
# is timed wrongly until they are.
set signoff_corners {SS TT FF}

proc constrain_on_wires {spef} {
    set ::clock_tree_built 1
    load_constraints $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    read_spef $spef
}

# Each stage leaves a database for the next and a DEF for the open tools and sign-off.
proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb.part
    write_def $build_dir/$stage.def
    write_verilog $build_dir/$stage.v
    file rename -force $build_dir/$stage.odb.part $build_dir/$stage.odb
}

# Tool-specific additions, run in the caller's scope
proc run_hook {step} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$step.tcl]} {
        uplevel 1 [list source $::env(FLOW_HOOKS)/$step.tcl]
    }
}

# WIRE ESTIMATES
# Clock wires are estimated on M5, where the tree is routed; the kit's own clock
# figure is about 2.5 times M5's resistance.
proc set_wire_estimates {} {
    global kit_rc_script
    source $kit_rc_script
    set_wire_rc -clock -layer M5
}

# PORT BUFFERS
# Setup repair may take out the buffer that buffer_ports put behind an input and
# leave the port driving logic (seen at w_tvalid of the top, from placement on;
# later repairs put some back). The ECO rounds give every input but the clocks
# that drives anything but one buffer or inverter a buffer beside its pin again.
# Where none is missing, nothing changes. The buffer is a BUFx4f, since a BUFx2
# put back on w_tvalid took 54 ps at SS into its two gates, and flat timing then
# missed setup at a clock gate by 8 ps.
proc restore_port_buffers {} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set restored 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set loads [$net getITerms]
        if {![llength $loads]} {
            continue
        }
        if {[llength $loads] == 1 && [regexp {^(BUF|INV)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            continue
        }
        set box [$bterm getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net [get_nets [$net getName]] -location [list $x $y] \
            -buffer_name port_buffer -net_name port_buffer_net
        puts "ports: [$bterm getName] drove [llength $loads] pins with no buffer; one is put back"
        incr restored
    }
    return $restored
}

# EXTRACTION
# A routed stage's wires are extracted in OpenROAD from the stage's DEF, with the
# kit's rules and its layer and via resistances (extract.tcl), as sign-off's
# timing extracts them. The place-and-route tool's own extractor read signal
# wires up to a third heavier and vias lighter, which put its hold figures 2 to
# 5 ps above sign-off's on the same layout. The parasitics are then read here.
proc extract_wires {def spef} {
    global kit_tech_lef kit_rc_rules kit_rc_script
    set lefs [list $kit_tech_lef {*}[kit_cell_lefs {L R SL}]]
    foreach macro $::env(MACROS) {
        lappend lefs [kit_macro_lef $macro]
    }
    lappend lefs {*}$::env(BLOCK_LEFS)
    set ::env(EXTRACT_LEFS) $lefs
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef.part
    set ::env(EXTRACT_RULES) $kit_rc_rules
    set ::env(EXTRACT_RC) $kit_rc_script
    # one Liberty file, read there only for the units of the kit's resistances
    set ::env(EXTRACT_LIBERTY) [lindex [kit_liberty TT R {}] 0]
    exec openroad -no_splash -no_init -threads 1 -exit $::env(FLOW_DIR)/lib/extract.tcl \
        > [file rootname $spef].extract.log 2>@1
    file rename -force $spef.part $spef
    read_spef $spef
}

# REPORTS
proc report_stage {stage} {
    global report_dir
    set file $report_dir/$stage.txt
    report_wns -digits 1 > $file
    report_tns -digits 1 >> $file
    report_design_area >> $file
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $file
    run_hook report
    puts "$stage: WNS [format %.1f [sta::worst_slack -max]] TNS [format %.1f [sta::total_negative_slack -max]] worst hold [format %.1f [sta::worst_slack -min]]"
}

proc report_utilization {stage} {
    global report_dir
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set used 0.0
    set counts {cells 0 taps 0 macros 0}
    set flavours {L 0 R 0 SL 0}
    set hold_buffers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            dict incr counts macros
        } elseif {[$master getType] eq "CORE_SPACER"} {
            continue
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            dict incr counts taps
        } else {
            dict incr counts cells
            if {[string match hold* [$inst getName]]} {
                incr hold_buffers
            }
            if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
                dict incr flavours $flavour
            }
        }
        set used [expr {$used + $area}]
    }
    set cells [dict get $counts cells]
    set lines [list [format "%s: core %.1f um2, cells, taps and macros %.1f um2, utilization %.1f%% (%s)" \
        $stage $core_area $used [expr {100.0 * $used / $core_area}] $counts]]
    lappend lines [format "%s: cells by flavour LVT %d, RVT %d, SLVT %d (SLVT %.1f%%)" $stage \
        [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] \
        [expr {100.0 * [dict get $flavours SL] / max($cells, 1)}]]
    lappend lines [format "%s: hold buffers %d (%.1f%% of cells)" $stage $hold_buffers \
        [expr {100.0 * $hold_buffers / max($cells, 1)}]]
    set channel [open $report_dir/$stage.utilization.txt w]
    foreach line $lines {
        puts $line
        puts $channel $line
    }
    close $channel
}

# STATUS
# One line a finished stage, which make adds to the build's status file for
# those who follow the run.
proc post_status {stage {overflow -} {drc -}} {
    global design build_dir
    set line [format "%s %s WNS %.1f TNS %.1f hold %.1f overflow %s DRC %s" $stage $design \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $overflow $drc]
    set channel [open $build_dir/$stage.status w]
    puts $channel $line
    close $channel
}

# Markers in a report of the router's checker
proc count_drc {file} {
    if {![file exists $file]} {
        error "no report of the router's checker: $file"
    }
    set channel [open $file]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

# Gcell edges that the last global route left with more wires than free tracks,
# read from the stage's own log
proc route_overflow {stage} {
    global build_dir
    flush stdout
    set file $build_dir/logs/$stage.log
    if {![file exists $file]} {
        return unknown
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set overflow 0
    foreach {line edges} [regexp -all -inline -line {(?:GRT-9014\] |GRT-9012\].* )([0-9]+) gcell edges?(?: have more wires than| short of) free tracks} $text] {
        set overflow $edges
    }
    return $overflow
}
