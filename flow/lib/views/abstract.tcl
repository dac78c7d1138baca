source $::env(FLOW_DIR)/lib/common.tcl

# Each corner is written in a session of its own, because with several corners
# loaded every view would take the slow corner's clock-to-output.
set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

load_kit $corner
read_db $::env(VIEW_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# SCAN LOCKUP LATCHES
# The lockup latches are left out of the model because they only pass scan data,
# which shifts at 10 ns. Timed at the functional period, their half-cycle paths
# set the engine's minimum period to 1,060 ps at SS. No port reaches them.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
    set_disable_timing $lockup_latches
    set_disable_timing -from CLK -to D $lockup_latches
}

# TIMING MODEL AND ABSTRACT
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
