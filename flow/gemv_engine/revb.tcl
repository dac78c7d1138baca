# OUTLINE
# Slices of 176.448 um and gaps of 5.952 um beside the 100.8 um column make the
# die 465.6 um wide, 1.344 um short of the 466.944 um that revision B may take.
# The east slices' feed bars on M7 sit 0.54 um inside each of their M5 straps,
# counted from the die's east edge, and must keep clear of the top's M7 straps,
# which lie 1.68 um past every multiple of 2.16 um. That holds for a die width
# of 1.2 um past a multiple of 2.16 um, as in revision A (491.52 um). With the
# full 466.944 um the bars landed on the straps, and the router left 4,180 cut
# faults on V7. The east edge's pins keep their heights.
set slice_gap 5.952

# INPUT HOLD FLOOR
# Flat timing reads the input ports' hold paths 3.7 to 4.8 ps closer than the
# top's own timing, and the wires that the padding reroutes move other ends by up
# to 1.5 ps, so the second ECO round pads every such end that holds by less than
# 8 ps here. A BUFx2 adds about 20 ps at SS, so ends with less setup are left.
set eco_input_hold_floor 8.0
set eco_input_setup_reserve 40
