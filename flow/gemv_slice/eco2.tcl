# A second ECO round on the first round's extracted wires. Routing the nets that
# the first round touched again moves other wires too, and can leave a path that
# met before short. Where the slice meets setup and holds by 1 ps, nothing changes.
set eco_from 5_1_eco
set eco_to 5_2_eco

# This round mends every end that holds by less than 1 ps, since sign-off's own
# extraction and timing read the slice's worst hold 0.4 ps lower than the flow.
set eco_hold_floor 1.0
source $::env(FLOW_DIR)/gemv_slice/eco.tcl
