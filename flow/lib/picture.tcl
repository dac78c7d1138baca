source $::env(FLOW_DIR)/lib/asap7.tcl

# Layout picture from the DEF, drawn by OpenROAD's viewer without a display.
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
read_def $::env(PICTURE_DEF)

# Supply wiring, taps and pins would hide the floorplan at this size. Cells are
# drawn only at about 0.22 um a pixel or finer.
set options {}
foreach control {Nets/Power Nets/Ground Instances/Physical/Welltap Instances/Physical/Endcap
                 Misc/Instances/Pins Misc/Instances/Pin\ Names Misc/Scale\ bar} {
    lappend options -display_option [list $control false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
