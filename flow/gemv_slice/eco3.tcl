# A third ECO round, timed as sign-off times it. The port budgets count from the
# mean clock arrival that the constraints take from the timing loaded when they
# are read, and the first two rounds read them before the extracted wires and
# time SS and FF only: on revision B's slice sign-off then found four input ends
# 0.4 to 1.1 ps short of hold at SS, TT and FF, which the flow had read as met.
# This round reads the second round's extracted wires first, once for each of
# the three corners, and then the constraints. Sign-off extracts the wires
# itself, and on revision A its worst hold still came 1.3 ps (top) and 2.7 ps
# (slice) under this round's, so every end that holds by less than 3 ps gets
# one buffer where setup can spare it. Where every end holds by 3 ps, nothing
# changes.
set eco_from 5_2_eco
set eco_to 5_3_eco
set eco_hold_floor 3.0
set eco_signoff_order 1
source $::env(FLOW_DIR)/gemv_slice/eco.tcl
