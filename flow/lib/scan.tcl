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
