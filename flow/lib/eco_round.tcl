source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$design/setup.tcl

# An ECO round: the edits of ECO_SCRIPT on a saved stage, legalized and timed, and
# saved under the stage's name with the ECO's name behind it.
set stage $::env(ECO_STAGE)
set eco [file rootname [file tail $::env(ECO_SCRIPT)]]

load_kit SS
load_stage $stage
set_wire_estimates
set_dont_use $kit_dont_use
if {[string match 4_* $stage]} {
    set ::clock_tree_built 1
    load_constraints $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

# EDITS
source $::env(ECO_SCRIPT)

# LEGALIZE
detailed_placement
check_placement
estimate_parasitics -placement
report_stage ${stage}_$eco
save_stage ${stage}_$eco
