# OUTLINE
# Revision B's engine may be at most 466.944 um wide, 24.576 um less than
# revision A's, with the column kept at 100.8 um. Each slice gives up 8.832 um of
# width, which its final layout can take within 66%, and the gaps beside the
# column take the rest (flow/gemv_engine/revb.tcl). The height and with it every
# pin position stay as in revision A.
set die_width 176.448
