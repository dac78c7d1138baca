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

SO9: top of revision A, recorded
--------------------------------

``signoff run signoff/gemv_engine.toml -j 4 --record`` on the H8 top (flow of
commit ``918f92e``; the ECO change of ``7168212`` rebuilds it byte for byte),
63 minutes, with the slice of SO8:

::

    PASS  slack        36 of 36 items passed, 492 s
    PASS  lvs          7 of 7 items passed, 710 s
    PASS  clocks       16 of 16 items passed, 942 s
    PASS  ir           2 of 2 items passed, 1240 s
    PASS  mutants      2 of 2 items passed, 2633 s
    FAIL  drc          3 of 4 items passed, 3774 s
            fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row gemv_engine:drc:rule/V0.M1.AUX.3: remove the row
            note: the deck ran on 310 of the die's 1550 windows; --seed draws others
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row gemv_engine:levels: remove the row
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL gemv_engine (not signed off): 27 passed; failed: drc, levels

Both failures are the pending rows that this layout cleared: the deck found
no V0.M1.AUX.3 marker on the top routed from M2, and the levels check read
SO8's SIGNOFF PASS. The rows were removed (commit ``6924ecf``) and the top run
again as SO10.

=========================  ==========
Figure (SO9)               Value
=========================  ==========
setup slack                +33.4 ps
hold slack                 +0.7 ps
cell area (top)            7,393 um2
cells, all levels          266,403
power on the workload      345.0 mW (326.1 mW in the slices and banks)
static IR drop (top)       0.68%
clock latency, skew        521 ps, 48 ps
port skew                  18 ps
clock slew                 28.4 ps
mutants, control mutants   96.7%, 85%
lines, branches covered    98.9%, 98.1%
DRC markers                0 (310 of 1,550 windows)
=========================  ==========

SO10: top of revision A, SIGNOFF PASS
-------------------------------------

``signoff run signoff/gemv_engine.toml -j 8`` on the same layout, after the
two rows left the pending list, 32 minutes:

::

    PASS  slack        36 of 36 items passed, 229 s
    PASS  clocks       16 of 16 items passed, 689 s
    PASS  lvs          7 of 7 items passed, 697 s
    PASS  ir           2 of 2 items passed, 768 s
    PASS  mutants      2 of 2 items passed, 1392 s
    PASS  drc          3 of 3 items passed, 1916 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gemv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With SO8, both levels of revision A are signed off by the command on these
layouts. The figures are SO9's, which the record check held this run to.

SO13 and SO14: revision A on the flow at HEAD
---------------------------------------------

Commit ``1a8a53d`` streams the GDS without time stamps, so the rebuilt slice
and top differ from the files of SO8 and SO10 in their GDS bytes while their
DEF and netlists are the same (checksums ``a74df8fc`` for the slice's DEF and
``67ce4289`` for the top's, as in SO8 and SO10). Both levels were signed off
again on these files. SO13, ``signoff run signoff/gemv_slice.toml -j 8``, 26
minutes:

::

    PASS  drc          3 of 3 items passed, 1393 s
    PASS  mutants      2 of 2 items passed, 1573 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS gemv_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

SO14, ``signoff run signoff/gemv_engine.toml -j 8`` on the top at HEAD with
the slice of SO13, 40 minutes beside revision B's rebuild:

::

    PASS  slack        36 of 36 items passed, 716 s
    PASS  mutants      2 of 2 items passed, 1623 s
    PASS  drc          3 of 3 items passed, 2400 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gemv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels of revision A are signed off by the command on the files that the
flow at HEAD builds.

SO11: slice of revision B, stopped
----------------------------------

``signoff run signoff/gemv_slice_revb.toml -j 8 --record`` on the B1 slice
failed its slack check, and the run was stopped after it:

::

    FAIL  slack        30 of 36 items passed, 348 s
            fail hold/func/SS: -0.00062 ns (at least 0), job_code_symbol[40] to u_ctrl.code_symbol[40]$_DFFE_PP_/D; 1 of 40227 endpoints miss
            fail hold/func/TT: -0.001077 ns (at least 0), job_code_symbol[40] to u_ctrl.code_symbol[40]$_DFFE_PP_/D; 1 of 40227 endpoints miss
            fail hold/func/FF: -0.000376 ns (at least 0), strm_data[124] to u_input.g_slot[0].word[124]$_DFF_P_/D; 5 of 40227 endpoints miss

The flow had read this slice's worst hold as +4.2 ps. Two causes:

* The port budgets count from the mean clock arrival, which the constraints
  take from the timing loaded when they are read. The ECO rounds read them
  before the extracted wires. On the B1 slice the same end reads, with one
  corner loaded:

  ::

      SS, parasitics after the constraints:   u_ctrl.code_symbol[40]$_DFFE_PP_/D   0.76 (MET)
      SS, parasitics before the constraints:  u_ctrl.code_symbol[40]$_DFFE_PP_/D  -0.73 (VIOLATED)

* The flow times SS and FF only, and this end holds worst at TT.

Three attempts at these ends, each on the same slice:

1. Run B1's flow, whose second ECO round pads every end under 1 ps in its own
   timing: that timing reads +4.2 ps, and sign-off the misses above.
2. Run E3P: a third ECO round, 5_3_eco (commit ``db219c3``), timed as sign-off times
   it: the second round's wires read first, once for each of SS, TT and FF,
   then the constraints. Sign-off extracts the wires itself, and on revision
   A its worst hold still came under this round's reading (slice 2.4 against
   5.1 ps, top 0.7 against 2.0 ps), so the round gave one buffer to each end
   under 3 ps. It found the slice at -1.9 ps, padded 12 ends, and ended at
   -2.6 ps after routing: in the slice's full rows one buffer was legalized 31
   um from its register (DPL-9537).
3. Run E3R: the same round with the hold repair up to 3 ps, which places and sizes its
   buffers along each net: it inserted 1,297 hold buffers in the slice (962
   before) and 856 in revision A's top (1,784 before), and the router still
   had 93 violations in the slice after 13 minutes, when the run was stopped.

Both forms of the third round cost far more than the misses they mend, so it
was backed out (commit ``524bc31``): the flow keeps two rounds, which rebuild
revision A's signed-off DEF and netlists byte for byte, and revision B's
slice keeps its misses, listed in signoff/pending with these attempts. What
would serve is a repair that mends only these few input ends, each with a
buffer placed beside the port register's D pin, or an input minimum delay for
``strm_data`` and the job fields derived anew from the top's registers in
revision B; neither was tried.

SO15: slice of revision B, SIGNOFF OPEN, recorded
-------------------------------------------------

``signoff run signoff/gemv_slice_revb.toml -j 8 --record`` on the slice of
B1 and H8, rebuilt by the flow at HEAD, with the six hold items listed, 27
minutes:

::

    OPEN  slack        30 of 36 items passed, 338 s
            fail hold/func/TT: -0.001077 ns (at least 0), job_code_symbol[40] to u_ctrl.code_symbol[40]$_DFFE_PP_/D; 1 of 40227 endpoints miss [open: ...]
    PASS  clocks       10 of 10 items passed, 1490 s
    PASS  drc          3 of 3 items passed, 1007 s
    PASS  ir           2 of 2 items passed, 1166 s
    PASS  mutants      2 of 2 items passed, 1178 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN gemv_slice_revb (not signed off): 26 passed; open: slack

=========================  ==========
Figure (SO15)              Value
=========================  ==========
setup slack                +19.7 ps
hold slack                 -1.1 ps (listed)
cell area                  12,193 um2
utilization                65.8%
power on the workload      74.4 mW
static IR drop             0.38%
clock latency, skew        365 ps, 54 ps
port skew                  32 ps
mutants                    93.3%
DRC markers                0
=========================  ==========

SO16: top of revision B, recorded
---------------------------------

``signoff run signoff/gemv_engine_revb.toml -j 8 --record`` on the top of
H8, 30 minutes:

::

    FAIL  slack        34 of 36 items passed, 270 s
            fail hold/func/FF: -0.001726 ns (at least 0), w_tdata[169] to u_weight_distributor.held_data[169]$_DFFE_PP_/D; 2 of 30451 endpoints miss
            fail hold/shift/FF: -0.001726 ns (at least 0), w_tdata[169] to u_weight_distributor.held_data[169]$_DFFE_PP_/D; 2 of 30451 endpoints miss
    PASS  drc, lvs, ir, power, clocks, mutants, ...
    OPEN  levels       0 of 1 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL gemv_engine_revb (not signed off): 27 passed; failed: slack; open: levels

Every other check passed: setup +34.1 ps, power 344.5 mW, top IR drop
0.83%, no DRC marker. The two hold misses at FF come from the same cause as
the slice's (the flow read this top's worst hold as +1.7 ps), at two ends of
the weight input. They were found in this run, are listed in
signoff/pending with their figure, and have had no attempt of their own.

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

CI trial
--------

``.ci/run`` on a clean clone of commit ``e495cff`` with an empty HOME and 8
threads, beside the sign-off run SO16: 58 passed, 0 failed, in 22 minutes.
The later commits change only the records, the README and signoff/pending.
An earlier trial on ``6d642b1`` gave 55 passed, 0 failed, in 19 minutes.

