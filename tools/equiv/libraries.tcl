# Libraries for the proof, with flops of every flavour, since layout may resize
# any register. Blocks are left out, because the reference describes their pins.
source $::env(FLOW_DIR)/lib/asap7.tcl

set libraries [kit_liberty SS {L R SL} {L R SL}]
foreach macro $argv {
    lappend libraries [kit_macro_liberty $macro]
}
puts [join $libraries \n]
