# OUTLINE
# Slices of 176.448 um and gaps of 6.624 um beside the 100.8 um column make the
# die 466.944 um wide. The east edge's pins keep their heights.
set slice_gap 6.624
