Release 1.1: the tops' static drop at its cause
===============================================

Release 1.0 (run MS1, runs/signoff_5.rst) signed off both slices, and both
tops failed only the static IR drop: 1.103% (A) and 1.106% (B) on VDD
against the top's 1.0% share of the 3% rail limit. This record covers the
cause and its fix, the port buffers kept from placement on, the flat timing
annotation and boundary groups, and the ``make signoff`` run MS2 on release
1.1.

Every build here is ``make all THREADS=8`` and ``make all REVISION=B
THREADS=8`` (or single levels of them), on a machine where one revision
builds in about 10 minutes. Sign-off's ir check was run alone with
``signoff run signoff/LEVEL.toml --only ir -j 4`` (about 9 minutes a top).

IR0: the drop map of release 1.0
--------------------------------

The v1.0 flow rebuilt both revisions byte for byte (the committed layout
pictures did not change), and sign-off's ir check read the same figures as
MS1::

    fail drop/VDD: 1.103 % (at most 1), 7.72 mV at clkbuf_leaf_72_clk (289.71, 100.98)
    fail drop/VDD: 1.1063 % (at most 1), 7.74 mV at clkbuf_leaf_7_clk (239.436, 79.92)

The per-pin voltages (``ir/VDD.voltage.csv``) and segment currents
(``ir/VDD.current.csv``) show a local fault, not a weak column. In 20 um
tiles the column's worst pins lie at 1 to 3.4 mV, and only one tile, the
worst spot's, reads more. The worst pin of A is a leaf clock buffer
(BUFx16f, 47 uW) at the west end of a row beside a bank's halo, at
x = 289.1 um. The first VDD strap of the M5 grid over that row stands at
x = 292.68 um, so the rails run 3.6 um from the buffer to their only via
stack. Along that row the drop rises from 2.38 mV above the stack to
7.72 mV at the buffer:

==========  ========  ==========================================
x (um)      Drop      Pin
==========  ========  ==========================================
292.68      2.38 mV   filler above the VDD via stack
291.11      5.22 mV   clock gate
290.60      6.03 mV   result drain register
289.71      7.72 mV   ``clkbuf_leaf_72_clk``
==========  ========  ==========================================

Revision B is the same case: ``clkbuf_leaf_7_clk`` (BUFx24, 49 uW) sits
2.9 um past the last VDD stack of its row (x = 236.52 um, 2.2 mV), and the
rails add 5.5 mV. Of each top's 7.7 mV, about 2.3 mV lies in the grid from
M9 down to the stack and 5.4 mV along the M1 and M2 rails, about 23 ohm/um
for the pair. The slices' M5 supply pins read 4.4 mV, the die's west edge
5.1 mV, at the input buffers of the weight port, at the ends of the
channel's rows.

The tree of release 1.0 drove clusters of up to 40 sinks within 60 um, and
133 leaf buffers in A (67 BUFx12, 58 BUFx16f, 8 BUFx24). A leaf's switching
current is its load's, about 67 uA for such a cluster, several times that
of any other cell in the column, and the grid's M5 straps stood 4.32 um apart
for each net, so a row could end up to 4.3 um beyond its last stack.

X5: M5 straps every 1.08 um in the column, BUFx12 leaves of 20 sinks
--------------------------------------------------------------------

Commit ``91e70dd`` halves the top's M5 pitch (VSS and VDD straps 1.08 um
apart), so that no rail runs more than 2.16 um from a stack of its net, and
builds the tree with leaf clusters of 20 sinks within 30 um driven by
``BUFx12_ASAP7_75t_L`` alone (``-sink_clustering_buffer``). doc/spec.rst
derives both from the figures above.

=====================  ==============  ==============  =====================
Top                    VDD drop        VSS drop        Worst pin
=====================  ==============  ==============  =====================
A, release 1.0 (IR0)    1.103%          (passed)        ``clkbuf_leaf_72_clk``
A, X5                  0.63% (4.41)    0.62% (4.36)    ``u_slice2`` M5 pin
B, release 1.0 (IR0)    1.106%          (passed)        ``clkbuf_leaf_7_clk``
B, X5                  0.66% (4.63)    0.67% (4.67)    ``u_slice2`` M5 pin
=====================  ==============  ==============  =====================

The worst pin of each top is now a slice's supply pin, which carries the
slice's full 75 mW. The column's worst cell pin in A reads 3.46 mV (0.49%).
The new leaves are 151 BUFx12 in A.

The flow's timing held (top A +31.8/+4.9 ps, B +22.8/+1.7 ps), but flat
timing of revision A then missed hold at FF by 3.6 ps, from
``u_result_drain.r_tdata[25]`` to its output port. The output budget counts
from the register nearest the mean clock arrival of the flat design, which
the slices' 77,000 registers set, and the slices' registers now came 16 to
20 ps after the top's at SS (19 at FF), against 8 to 13 ps in release 1.0.
The ECO had tried to move each slice's clock pin, but the tree's levels lie
about 35 ps apart and no net was nearer the top's mean than the pin's own.

X6: each slice's clock buffer tuned on extracted wires
------------------------------------------------------

Commit ``77561ac`` lets the first ECO round give a slice whose pin stays on
its net a clock buffer of its own (a copy where the driver is shared), and
choose its size (BUFx12, BUFx16f or BUFx24), its feed (the net above the
present driver, or one level higher) and its place between the pin and the
feed's driver, whichever puts the slice's registers nearest the top's mean.
Each trial is timed on estimated wires and its change added to the pin's
extracted arrival::

    eco: u_slice0 driven by clkbuf_leaf_2_clk BUFx24_ASAP7_75t_L at (216.2, 175.5) from clknet_3_0_0_clk, pin at 195.9 ps for 196.2, was 212.1
    eco: u_slice2 driven by clkbuf_u_slice2 BUFx16f_ASAP7_75t_L at (185.2, 60.0) from clknet_3_0_0_clk, pin at 196.2 ps for 196.2, was 215.9

In flat timing of revision A the four slices' means then lie 2 ps before to
7 ps after the top's at FF, and 8 ps before to 2 ps before at SS; the top's
own mean moved about 20 ps later, since the four buffers load the net one
level up. Revision B's pins had all moved up the tree already, and its
layout did not change.

On those layouts flat timing of revision A passed every session: func SS
+17.1 ps setup, func FF +4.5 ps hold (it had read +13.0 and -3.6 in X5). The
flow's own top A read +28.9/+3.6 ps.

MS2 and CI5: the first release candidate
----------------------------------------

``make signoff SIGNOFF_JOBS=10`` ran on a clean checkout of commit
``dd35483`` (X6 with PB1 below). Both builds and both sets of hand-off views
passed, ``gemv_slice`` got SIGNOFF PASS, and ``gemv_engine`` failed only the
record of its figures, which X5 and X6 had changed::

    FAIL  record       19 of 21 items passed, 0 s
            fail cell_area_um2: 7542, recorded as 7393.2 (within 148)
            fail wire_length_um: 6.6481e+05, recorded as 6.431e+05 (within 1.29e+04)

Its ir, drc, lvs, routing, slack and every other check passed. A CI trial
(CI5) of commit ``0bc5e17`` on a clean clone with an empty HOME meanwhile
gave 57 passed and 1 failed in 27 minutes::

    FAIL floorplan_gemv_slice_revb (10 s), log in build/ci/floorplan_gemv_slice_revb.log
        FAIL utilization: 66.1% of 26198 um2 in 6_final.def (revision B, at most 66%)

MS2 was stopped during the sign-off of ``gemv_slice_revb``.

Port buffers: three attempts, none kept
---------------------------------------

Setup repair at placement takes out the buffer behind ``job_code_count[42]``
(slice A) and ``w_tvalid`` (top A), and the ECO rounds put one back after
routing (``restore_port_buffers``). Three ways of keeping the buffers from
placement on were tried. Each changes the slices' placement, and each time
the slice's clock tree came out a level deeper than in release 1.0, with
more hold buffers, which revision B's slice has no room for (its final
utilization may reach 66%):

=====  ==================================================  =====================================================
Try    Change                                              Slice of revision B
=====  ==================================================  =====================================================
PB1    the placer's own option that keeps every port's     registers' mean 424.3 ps at SS (377.8 in release
       buffer and lets repairs size it (commits            1.0), skew 70.9 ps (53.4), 1,500 hold buffers
       ``4400103``, ``d7fa1bf``, with a check that stops   (1,115), final utilization 66.1%: the floorplan
       every stage from placement on if a port has lost    check failed in a CI trial (CI5) of that commit.
       its buffer)                                         Slice A passed the whole sign-off in MS2
PB2    ``set_dont_touch`` on the port buffers from         routed at -110.7 ps setup with one overflowed
       ``buffer_ports`` on, at the size it gave            gcell edge; stopped
PB3    ``set_dont_touch`` through placement's setup        placement differed from release 1.0's, the tree
       repair alone                                        stage read the registers at 449.9 ps (408.5),
                                                           2,079 hold buffers at the tree stage (1,366);
                                                           stopped in the first ECO round
=====  ==================================================  =====================================================

The check of PB1 was seen to fail on the placed databases of release 1.0::

    FAILED: ports: 1 ports without a buffer of their own: {job_code_count[42]}
    FAILED: ports: 1 ports without a buffer of their own: w_tvalid

Commits ``d14366e`` and ``1df5365`` take PB1 back, so the slices are release
1.0's again byte for byte and the ECO rounds still restore the two buffers.
What deepens the tree is not known: the input ports' hold buffers stayed at
about 720 in PB1, and the extra ones sit on paths inside the slice.

Flat timing
-----------

The flat check (``scripts/flat_timing.tcl``) now lists each driver without
parasitics with its class, fails if any driver whose net has another pin or
port lacks them in whole or part, and reports worst setup and hold by
boundary group. On the layouts of release 1.0 the 208 drivers of A (176 of
B) were all without a wire: 81 BUFx2 on the scan outputs whose input the
stitching tied low (17 at the top, 16 in each slice), 26 (A) and 16 (B) full
adder outputs left open, 73 and 69 full-adder carry outputs whose net has no
reader, and 28 (A) and 10 (B) leaf clock buffers that drive nothing (7 a
slice in A). None had a wire. A new bad input
(``tests/cases/checks/flat/gemv_slice_missing_net.spef``, without one wired
net) makes the check fail (``make bad-flat-annotation``).

RB1: the release flow, before the release run
---------------------------------------------

With the port buffers back as in release 1.0, both revisions were built
again from an empty stage list, and both slices came out equal to release
1.0's DEF byte for byte. Only the tops differ, by the grid, the leaves and
the slices' own clock buffers. The first ECO round of top A gave slices 0 to
2 buffers of their own fed from ``clknet_3_0_0_clk`` and moved slice 3's pin
one level up. Sign-off's ``--only placement,routing,power,slack,ir --record``
on each top then passed every item it ran and renewed the record of the
figures that the new tree and grid change (commit ``73487a2``)::

    gemv_engine       pass drop/VDD: 0.62957 % (at most 1), 4.41 mV at u_slice2 (15.166, 74.972)
    gemv_engine       figures: cell_area_um2=7541.8 wire_length_um=6.5626e+05 power_mw=345.87 setup_slack_ns=0.025644 hold_slack_ns=0.003149
    gemv_engine_revb  figures: cell_area_um2=7417.7 wire_length_um=6.27e+05 power_mw=345.8 setup_slack_ns=0.017555 hold_slack_ns=0.003759

Cell area of top A grew 2.0% and its wire 2.0% over release 1.0's record;
in MS2 the record check (2%) had failed on them. Flat timing passed every
session in both revisions, by boundary group in ps:

==============  ==============  ==============  ==============  ==============
Revision        weight input    slice pins      result drain    rest
==============  ==============  ==============  ==============  ==============
A               +31.4 / +2.5    +61.1 / +16.0   +27.0 / +19.5   +26.5 / +2.1
B               +16.3 / +11.4   +62.8 / +16.1   +52.2 / +13.6   +14.9 / +1.5
==============  ==============  ==============  ==============  ==============

Each cell gives setup at func SS and the worst hold of func SS and FF. The
result drain of revision B, which read +0.1 ps at FF in MS1, now holds by
13.6 ps. The slices' registers lie 8 ps before to 6 ps after the top's at SS
in A (top 581.4 ps).

MS3: make signoff on release 1.1
--------------------------------

``make signoff SIGNOFF_JOBS=12`` ran on a clean checkout of commit
``73487a2`` (tag ``v1.1``) from an empty build folder, in 129 minutes. Its
layouts equal RB1's byte for byte. Every level got SIGNOFF PASS, and every
project check passed but the listed floorplan row of revision A::

    gemv_slice: SIGNOFF PASS gemv_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    gemv_engine: SIGNOFF PASS gemv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    gemv_slice_revb: SIGNOFF PASS gemv_slice_revb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    gemv_engine_revb: SIGNOFF PASS gemv_engine_revb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FAIL check-floorplan_A      (utilization 60.0% of 27513 um2 at the floorplan, listed in signoff/pending)

An excerpt of each level's report in MS3 (the checks that the layout
changes most)::

    gemv_slice
    PASS  electrical   13 of 13 items passed, 228 s
    PASS  slack        36 of 36 items passed, 231 s
    PASS  lvs          7 of 7 items passed, 248 s
    PASS  drc          3 of 3 items passed, 678 s
    PASS  routing      6 of 6 items passed, 692 s
    PASS  ir           2 of 2 items passed, 924 s
    PASS  clocks       10 of 10 items passed, 996 s
    PASS  record       20 of 20 items passed, 0 s
    gemv_engine
    PASS  electrical   13 of 13 items passed, 433 s
    PASS  slack        36 of 36 items passed, 436 s
    PASS  routing      6 of 6 items passed, 562 s
    PASS  lvs          7 of 7 items passed, 636 s
    PASS  ir           2 of 2 items passed, 760 s
    PASS  clocks       16 of 16 items passed, 789 s
    PASS  drc          3 of 3 items passed, 1371 s
    PASS  record       21 of 21 items passed, 0 s
    gemv_slice_revb
    PASS  electrical   13 of 13 items passed, 229 s
    PASS  slack        36 of 36 items passed, 231 s
    PASS  lvs          7 of 7 items passed, 248 s
    PASS  routing      6 of 6 items passed, 638 s
    PASS  drc          3 of 3 items passed, 669 s
    PASS  ir           2 of 2 items passed, 868 s
    PASS  clocks       10 of 10 items passed, 927 s
    PASS  record       20 of 20 items passed, 0 s
    gemv_engine_revb
    PASS  electrical   13 of 13 items passed, 168 s
    PASS  slack        36 of 36 items passed, 172 s
    PASS  routing      6 of 6 items passed, 560 s
    PASS  clocks       16 of 16 items passed, 568 s
    PASS  lvs          7 of 7 items passed, 633 s
    PASS  ir           2 of 2 items passed, 817 s
    PASS  drc          3 of 3 items passed, 1401 s
    PASS  record       21 of 21 items passed, 0 s

The ir check of each top, before (IR0, the layouts of release 1.0) and
after (MS3)::

    gemv_engine       before  fail drop/VDD: 1.103 % (at most 1), 7.72 mV at clkbuf_leaf_72_clk (289.71, 100.98)
    gemv_engine       after   pass drop/VDD: 0.62957 % (at most 1), 4.41 mV at u_slice2 (15.166, 74.972)
    gemv_engine       after   pass drop/VSS: 0.62314 % (at most 1), 4.36 mV at u_slice3 (476.591, 74.971)
    gemv_engine_revb  before  fail drop/VDD: 1.1063 % (at most 1), 7.74 mV at clkbuf_leaf_7_clk (239.436, 79.92)
    gemv_engine_revb  after   pass drop/VDD: 0.66171 % (at most 1), 4.63 mV at u_slice2 (13.897, 74.975)
    gemv_engine_revb  after   pass drop/VSS: 0.66757 % (at most 1), 4.67 mV at u_slice3 (451.935, 74.975)

The drop maps are doc/gemv_engine_ir_release_1_0.png and
doc/gemv_engine_ir.png (and the same with ``_revb``), drawn by ``make
ir-pictures`` from these runs.

=================  ===========  ===========  ===============  ================
Figure             gemv_slice   gemv_engine  gemv_slice_revb  gemv_engine_revb
=================  ===========  ===========  ===============  ================
setup, hold (ps)   +24.5, +5.0  +25.6, +3.1  +16.8, +3.7      +17.6, +3.8
VDD drop           0.59%        0.63%        0.32%            0.66%
power (mW)         73.7         345.9        74.4             345.8
=================  ===========  ===========  ===============  ================

The drops of the two levels add, rail by rail, to at most 1.22% (A, VDD:
0.59% and 0.63%) and 1.05% (B, VSS: 0.38% and 0.67%) of the 3% limit. SLVT is 7.9% (A) and 8.8% (B) of the cells, idle standard-cell power
6.0% and 5.5% of full load, and flat timing reads func SS +26.5 and +14.9 ps
setup, func FF +2.4 and +1.5 ps hold. ``make report-latency`` gives the
registers' mean clock arrival at SS as 373.9 ps (slice A), 565.0 ps (top
A), 377.8 ps (slice B) and 537.6 ps (top B).

CI6, on a clean clone of commit ``6411b70`` (release 1.1 and these records)
with an empty HOME, gave 58 passed and 0 failed in 25 minutes.

After the release, commit ``4f9b72e`` replaced three inline searches for a
cell's input in the top's ECO script with one procedure. Both tops' ECO
stages were run again with it, and their DEF and GDS equal MS3's byte for
byte. CI7, on a clean clone of commit ``8e3fdc1`` with an empty
HOME, gave 58 passed and 0 failed in 25 minutes.
