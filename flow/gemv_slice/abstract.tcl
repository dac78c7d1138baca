source $::env(FLOW_DIR)/lib/common.tcl

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output. The constraints come without set_driving_cell, which
# would count the clock port's driver into every arc, and without the scan
# enable's case analysis, so that the views keep the scan arcs for shift.
set corner $::env(CORNER)
set view_dir $build_dir/abstract
file mkdir $view_dir

load_kit $corner
read_db $build_dir/$::env(ABSTRACT_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/$::env(ABSTRACT_STAGE).spef

write_latency $view_dir/${design}_$corner.latency $corner
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
