Whole sign-off of both revisions
================================

This record holds the whole sign-off runs made after the slices' clocks were
balanced on the routed engines (run H8, runs/slice_clock_balance.rst), and
the trial of wider tap spacing (T1) made for the slice's utilization at the
floorplan. Every layout was built on one machine from an empty build folder
with ``make all THREADS=8`` and ``make all REVISION=B THREADS=8``; the
slices' layouts are byte for byte those of runs H5 and B1.

SO8: slice of revision A
------------------------

``signoff run signoff/gemv_slice.toml -j 4`` on the H5 slice (flow of commit
``9948baf``; the later flow changes of ``f903cec`` to ``7168212`` leave the
slice's DEF and netlist the same byte for byte), 38 minutes:

::

    PASS  slack        36 of 36 items passed, 684 s
    PASS  clocks       10 of 10 items passed, 1469 s
    PASS  power        3 of 3 items passed, 1566 s
    PASS  ir           2 of 2 items passed, 1723 s
    PASS  drc          3 of 3 items passed, 1804 s
    PASS  mutants      2 of 2 items passed, 1995 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS gemv_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=========================  ==========
Figure (SO8)               Value
=========================  ==========
setup slack                +21.3 ps
hold slack                 +2.4 ps
cell area                  12,186 um2
utilization                62.6%
power on the workload      73.7 mW
static IR drop             0.59%
clock latency, skew        365 ps, 47 ps
port skew                  20 ps
clock slew                 41.6 ps
mutants, control mutants   93.3%, 90%
lines, branches covered    99.8%, 99.1%
DRC markers                0
=========================  ==========

T1: taps 25 um apart (trial, not adopted)
-----------------------------------------

The project's floorplan check holds the slice of revision A to 60% at the
floorplan, over the core, and reads 60.03% (16,516 of 27,513 um2): the
outline was sized on the die (27,614 um2) at 60% of the cells, taps and
macros after the scan swap, and the one-row margins at top and bottom take
101 um2 of it. The die cannot grow (its goal is 27,615 um2), so the trial
took area from the taps: 25 um apart, the kit's own spacing, in place of 20.
It ran in a build folder of its own on the same netlist.

At the floorplan the slice came to 59.99% (3,679 taps in place of 4,067), and
the check passed. The new placement gave a different tree, two levels deeper:

::

    taps 20 um:  Leaf buffers 493, Path depth 10 - 12, Latency 380.1 - 403.1 ps, skew 22.9 ps
    taps 25 um:  Leaf buffers 463, Path depth 12 - 14, Latency 413.2 - 451.3 ps, skew 38.2 ps

The slice of revision A still closed (+15.4 ps, hold +4.8 ps, 1,181 hold
buffers, 62.5% final), with its registers' mean at 424.0 ps at SS against
373.5. Revision B's slice missed setup by 4.9 ps after both ECO rounds, from
``strm_valid`` to the enables of the four slot clock gates, whose clock that
tree brings 171 ps before the reference register of the port budgets:

::

    400.0  827.6 ^ input external delay
    ...    905.6 ^ u_input.g_slot[0].u_slot_gate.u_icg/ENA (ICGx5_ASAP7_75t_L)
    970.2 ^ u_input.g_slot[0].u_slot_gate.u_icg/CLK, -21.0 uncertainty, -48.5 library setup
    -4.9   slack (VIOLATED)

The second ECO round of that trial also stopped at extraction: a setup repair
whose steps were all taken back had stripped the wires of 121 nets
(GRT-1347), which the round did not route again. Commit ``7168212`` routes
every net left without wires; on the committed layouts there are none, and
both levels of revision A rebuilt with it came out the same byte for byte.

T2: taps 25 um apart with the port gates moved again on routed wires (trial, not adopted)
----------------------------------------------------------------------------------------

The third attempt kept the taps 25 um apart and went after T1's miss: the
tree stage moves each port clock gate up the tree on placement estimates, so
a first ECO step measured each gate's registers on the extracted wires of
5_route and moved any gate whose registers lay more than 10 ps from 20 ps
ahead of the mean (the patch was tried in a work tree of its own and is not
committed). In revision A it moved the four slot gates, whose registers had
come 24 ps later than aimed; in revision B every slot gate was already within
4 ps of its aim, and the miss stayed:

::

    A  6_final: WNS 16.9 ps, worst hold -1.0 ps (after the second round padded six ends), 1,181 hold buffers, 62.5%
    B  6_final: WNS -2.6 ps, TNS -9.6 ps, worst hold 1.9 ps, 66.0% (limit 66%)
    B  u_input.g_slot[0].u_slot_gate.u_icg/ENA from strm_valid: slack -2.6, skew -169.2 ps

The cause is the structure, not the aim: a slot gate stands about 100 ps of
tree ahead of its registers, which sit 20 ps ahead of the mean, so its clock
pin comes some 170 ps before the reference of the port budgets, and its
enable, taken straight from ``strm_valid`` with a 400 ps input budget and a
48.5 ps setup time at SS, has about 75 ps for its logic and wire. With taps 20
um apart the tree behind the gates is shallower and the path meets; with 25
it does not.

Three attempts have now missed the floorplan's 60.0% without costing timing
elsewhere, so the layouts stay at 20 um and the utilization row stays in
signoff/pending with its best figure (60.03%) and the three attempts.
