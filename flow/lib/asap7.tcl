# KIT FILES
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_rc_script $kit_dir/setRC.tcl
set kit_site asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_R
set kit_tie_high {TIEHIx1_ASAP7_75t_R H}
set kit_tie_low {TIELOx1_ASAP7_75t_R L}
set kit_clock_gate ICGx2_ASAP7_75t_R
set kit_fillers {}
foreach flavour {L R SL} {
    lappend kit_fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set kit_physical_cells [concat $kit_fillers TAPCELL_ASAP7_75t_R]
set kit_rc_rules $kit_dir/rcx_patterns.rules

# Pin tracks across each pin layer's own direction: offset and pitch, as in the
# kit's track file
set kit_pin_tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}

# Threshold flavours by cell suffix
set kit_flavours {L LVT R RVT SL SLVT}

# Cells that no step may use: the smallest drives crowd the pins, DFFHQx4 and the
# asynchronous flops have no scan twin, and scan flops only come from the swap.
# The ICGx*DC gates ask about 108 ps of enable setup at SS against 58 ps for the
# others, which the slot gates behind the stream port cannot give.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* ICGx*DC_*}

proc kit_cell_lefs {flavours} {
    global kit_dir
    set files {}
    foreach flavour $flavours {
        lappend files $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    return $files
}

# Liberty of the logic cells for one corner (SS, TT or FF); sequential cells only
# in the flavours given by seq_flavours.
proc kit_liberty {corner flavours seq_flavours} {
    global kit_dir kit_flavours
    set files {}
    foreach flavour $flavours {
        set vt [dict get $kit_flavours $flavour]
        foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${issue}.lib.gz
        }
    }
    foreach flavour $seq_flavours {
        set vt [dict get $kit_flavours $flavour]
        lappend files $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# SRAM macros have a typical view only, used at every corner.
proc kit_macro_lef {name} {
    global kit_dir
    return $kit_dir/lef/$name.lef
}

proc kit_macro_liberty {name} {
    global kit_dir
    return $kit_dir/lib/NLDM/$name.lib
}
