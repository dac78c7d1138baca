# EXTRACTION IN OPENROAD
# A routed stage's DEF is extracted with the kit's rules and the kit's layer and
# via resistances, and its parasitics written for the flow's timing. Run by
# openroad from extract_wires (common.tcl); its inputs come in the environment.
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
# The kit's resistances are in its Liberty's units, which one of its files sets.
read_liberty $::env(EXTRACT_LIBERTY)
source $::env(EXTRACT_RC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
