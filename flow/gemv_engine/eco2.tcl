# A second ECO round on the first round's extracted wires. Routing the nets that
# the first round touched again moves other wires too, and can leave a path that
# met before short. Where the engine meets setup and holds by 1 ps, nothing changes.
set eco_from 5_1_eco
set eco_to 5_2_eco

# This round also pads every end that holds by less than 1 ps. The flow now
# extracts and times as sign-off does, and agrees with it within 0.05 ps; the
# floor keeps a margin for the rerouting that the padding itself causes.
set eco_hold_floor 1.0
source $::env(FLOW_DIR)/gemv_engine/eco.tcl
