# OUTLINE
# Revision B's engine is 466.944 um wide, 24.576 um less than revision A's, with
# the column kept at 100.8 um. Each slice gives up 8.832 um of width and each gap
# beside the column 3.456 um, which leaves the gaps at 6.624 um. The height and
# with it every pin position stay as in revision A.
set die_width 176.448
