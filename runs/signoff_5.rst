Revision B closed: the flow's extraction and timing made equal to sign-off's
==============================================================================

This record follows runs/signoff_4.rst, where revision B's slice (SO15) and
top (SO16) missed sign-off's hold by 0.4 to 1.7 ps at a few input ends while
the flow's own timing read them +1.7 to +4.2 ps. Three runs were made here,
each a rebuild of all four levels from an empty stage list (``make all
THREADS=8`` and ``make all REVISION=B THREADS=8``) in a worktree, each judged
by ``signoff run ... --only timing`` (timing: parasitics, electrical, slack,
corners, clocks, constraints, exceptions, sdc) on every level.

X1: ECO rounds timed as sign-off times them (commit ``2174913``)
------------------------------------------------------------------

Both ECO rounds now read the extracted wires before the constraints that
count the port budgets from the register nearest the mean clock arrival, the
wires again after the constraints' loads, and time SS, TT and FF (they had
read the constraints first and timed SS and FF). The final stage reports in
the same order.

=========================  ===========  ===========  =========================
Level                      Setup (ps)   Hold (ps)    Sign-off timing
=========================  ===========  ===========  =========================
gemv_slice                 +23.4        +4.0         pass
gemv_slice_revb            +17.7        +1.4         pass (was -1.1 in SO15)
gemv_engine                +27.8        -2.5         fail: hold at FF, 2 ends
gemv_engine_revb           +15.1        +0.5         pass (was -1.7 in SO16)
=========================  ===========  ===========  =========================

The top of revision A, which SO10 and SO14 had signed off, now missed at FF::

    fail hold/func/FF: -0.002469 ns (at least 0), a_data[124] to u_act_banks.load_data[1][124]$_DFFE_PP_/D; 2 of 30451 endpoints miss, by 0.004041 ns in all

where the flow had read +2.4 ps. The cause was not the reference register:
a probe that ranked the registers as sign-off does, one corner at a time,
found the flow's reference within 0.13 ps of sign-off's at every corner and
clock. It was the extraction. On the same DEF, the place-and-route tool's own
extractor gave the net behind ``rebuffer55`` 6.85 fF and the root clock net
8.51 fF, where sign-off's extraction gives 5.03 fF and 9.17 fF (it also sets
the kit's via resistances). With lighter data wires and slower clock wires,
sign-off's hold came 2 to 5 ps under the flow's.

X2: every routed stage extracted in OpenROAD (commit ``22f45a2``)
-------------------------------------------------------------------

Routing, both ECO rounds and the final stage now extract their wires with
OpenROAD from the stage's DEF, with the kit's rules and the kit's layer and
via resistances (flow/lib/extract.tcl), and read that SPEF. On the top of
revision A of X1, its SPEF equalled sign-off's FF.spef line for line after the
header, and the flow's timing then read that end -2.51 ps against sign-off's
-2.47 ps, and the second end -1.61 against -1.57.

=========================  ===========  ===========  ================  =========================
Level                      Setup (ps)   Hold (ps)    Flow: setup/hold  Sign-off timing
=========================  ===========  ===========  ================  =========================
gemv_slice                 +24.5        +5.0         +22.5 / +5.0      pass
gemv_slice_revb            +16.8        +3.7         +18.1 / +1.5      pass
gemv_engine                +35.3        +4.8         +35.4 / +4.8      fail: electrical
gemv_engine_revb           +35.5        +2.6         +34.1 / +2.2      pass
=========================  ===========  ===========  ================  =========================

Hold buffers: slice A 955, slice B 1,115, top A 2,242, top B 1,966. The top
of revision A failed only its port buffers::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: w_tvalid

Setup repair at placement had taken out the buffer that ``buffer_ports`` put
behind ``w_tvalid`` and later repairs did not put it back (the new slice views
changed the top's placement). In the stage netlists of X2 the same had
happened at placement to ``job_code_count[42]`` of slice A and ``w_tvalid``
of top B, and there the tree stage's repairs had put a buffer back.

X3: inputs given their buffer back in the ECO rounds (commit ``e9341da``)
---------------------------------------------------------------------------

Each ECO round now gives every input but the clocks that drives anything but
one buffer or inverter a buffer beside its pin (``restore_port_buffers`` in
flow/lib/common.tcl). Where none is missing it changes nothing: both slices
and revision B's top rebuilt to X2's DEF byte for byte (checksums
``66f88ac3``, ``6fe4fbff`` and ``495cf926``). The top of revision A got a
BUFx2 on ``w_tvalid``, and sign-off's timing passed (setup +3.9 ps, hold
+4.7 ps), with its worst setup path from ``w_tvalid`` through the new buffer
(54 ps at SS into two gates) to the enable of ``clockgate$_480``. The
project's flat timing of revision A then failed at that path::

    FAIL flat_timing func SS: WNS -8.0 ps, TNS -15.9 ps, worst hold 22.8 ps (propagated clocks, 208 drivers without parasitics)

(flat timing counts the port's budget from another mean arrival than the
block's constraints). Revision B's flat timing passed (func SS +11.9 ps, FF
hold +0.1 ps) and the pin comparison showed no drift (639 pins).

The first build of X3 stopped in the first ECO round of both revisions'
slices on a Tcl error in the new procedure (a bracket too few around the
load's cell name); it was mended before the X3 builds above, which reran every
stage. A ``--only timing --record`` run on X3's top was stopped when X3 was
superseded, before it wrote anything.

X4: a BUFx4f put back (commit ``07c2cea``)
------------------------------------------

The ECO now puts back a BUFx4f. Only the top of revision A changes; its flow
reads +31.2 ps setup and +4.7 ps hold, with 2,242 hold buffers.
``signoff run signoff/gemv_engine.toml --only timing --record -j 6``:

::

    PASS  slack        36 of 36 items passed
    N/A   record       7 figures were written to runs/signoff.csv, not compared
    figures: period_ns=0.714 setup_slack_ns=0.03074 hold_slack_ns=0.004711 timed_endpoints=47873 exceptions=16 excepted_endpoints=13789 max_delays_ns=0.714

and every other timing check passes (electrical, parasitics, corners, clocks,
constraints, exceptions, sdc). The project's flat timing of revision A::

    PASS flat_timing func SS: WNS 8.6 ps, TNS 0.0 ps, worst hold 22.8 ps (propagated clocks, 208 drivers without parasitics)
    PASS flat_timing func FF: WNS 149.1 ps, TNS 0.0 ps, worst hold 4.7 ps (propagated clocks, 208 drivers without parasitics)
    PASS flat_timing shift SS: WNS 514.9 ps, TNS 0.0 ps, worst hold 22.8 ps (propagated clocks, 208 drivers without parasitics)
    PASS flat_timing shift FF: WNS 621.9 ps, TNS 0.0 ps, worst hold 4.7 ps (propagated clocks, 208 drivers without parasitics)

Sign-off's timing on the layouts of commit ``07c2cea``, all four levels:

=========================  ===========  ===========  ======
Level                      Setup (ps)   Hold (ps)    Run
=========================  ===========  ===========  ======
gemv_slice                 +24.5        +5.0         X2
gemv_slice_revb            +16.8        +3.7         X2
gemv_engine                +30.7        +4.7         X4
gemv_engine_revb           +35.5        +2.6         X2
=========================  ===========  ===========  ======

None of these layouts had a whole sign-off run before MS1: power, IR, DRC,
LVS, the bench and the other checks were last run on the earlier layouts
(SO13 to SO16, runs/signoff_4.rst).

CI3: CI on the flow of the release
----------------------------------

``.ci/run`` on a clean clone of commit ``9f4f00d`` (the flow of X4 and the
pending list without revision B's rows), with an empty HOME and 8 threads,
beside the trial builds: 58 passed, 0 failed, in 23 minutes. Later commits
change documents and records only.

CI4: CI after the tidy-up
-------------------------

``.ci/run`` on a clean clone of commit ``b434a53`` (one procedure for the
constraints on extracted wires, which rebuilds MS1's DEF and GDS byte for
byte), empty HOME, 8 threads: 58 passed, 0 failed, in 28 minutes.

MS1: make signoff on a clean checkout of release 1.0
----------------------------------------------------

``make signoff SIGNOFF_JOBS=12`` on a clean clone of the release commit
``7436f3d`` (tag ``v1.0``) with an empty build folder, one sign-off run at a
time. The layouts it built equal those of X2 and X4 byte for byte (DEF
checksums ``66f88ac3`` for slice A and ``4779fe18`` for top A, checked).
Summary (build/signoff/summary.txt)::

    PASS build_revision_a
    PASS build_revision_b
    PASS views_revision_a
    PASS views_revision_b
    PASS signoff_gemv_slice
    gemv_slice: SIGNOFF PASS gemv_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL signoff_gemv_engine
    gemv_engine: SIGNOFF FAIL gemv_engine (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
    PASS signoff_gemv_slice_revb
    gemv_slice_revb: SIGNOFF PASS gemv_slice_revb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    FAIL signoff_gemv_engine_revb
    gemv_engine_revb: SIGNOFF FAIL gemv_engine_revb (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
    PASS check-flow_A
    PASS check-slvt_A
    PASS check-xprop_A
    PASS check-scan_A
    PASS check-flat-timing_A
    PASS check-idle-power_A
    FAIL check-floorplan_A
    PASS check-flow_B
    PASS check-slvt_B
    PASS check-xprop_B
    PASS check-scan_B
    PASS check-flat-timing_B
    PASS check-idle-power_B
    PASS check-floorplan_B
    PASS equiv_revision_a
    PASS equiv_revision_b
    PASS check-pins_engine
    PASS check-pins_slice
    PASS check-bad-inputs

``make signoff`` exited 2 after 117 minutes (wall clock, 15 cores). The
project's checks: SLVT 7.4% (A) and 8.9% (B) of all cells; idle power 5.6%
(A) and 5.3% (B) of full load; flat timing func SS +8.6 ps (A), +11.9 ps
(B), FF hold +4.7 ps (A), +0.1 ps (B); pins of revision B: no drift (639 of
the top, 518 of the slice); every level equivalent to the RTL; scan shift,
four-state reset and closure bars pass in both revisions.

Excerpts of each level's report (checks in the order they ended, times left
out):

gemv_slice (``signoff run signoff/gemv_slice.toml -j 12``):

::

    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       10 of 10 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS gemv_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

gemv_engine (``signoff run signoff/gemv_engine.toml -j 12``):

::

    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 1.103 % (at most 1), 7.72 mV at clkbuf_leaf_72_clk (289.71, 100.98)
    PASS  lvs          7 of 7 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF FAIL gemv_engine (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

gemv_slice_revb (``signoff run signoff/gemv_slice_revb.toml -j 12``):

::

    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       10 of 10 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS gemv_slice_revb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

gemv_engine_revb (``signoff run signoff/gemv_engine_revb.toml -j 12``):

::

    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 1.1063 % (at most 1), 7.74 mV at clkbuf_leaf_7_clk (239.436, 79.92)
    PASS  clocks       16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF FAIL gemv_engine_revb (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Both slices are signed off by the command: SIGNOFF PASS for revision A's and
for revision B's slice (the first whole pass of revision B's slice). Both
tops pass every check but the static IR drop on VDD::

    gemv_engine:      fail drop/VDD: 1.103 % (at most 1), 7.72 mV at clkbuf_leaf_72_clk (289.71, 100.98)
    gemv_engine_revb: fail drop/VDD: 1.1063 % (at most 1), 7.74 mV at clkbuf_leaf_7_clk (239.436, 79.92)

against the top's locked share of 1.0% (SO14 had read 0.68% and SO16 0.83% on
the earlier layouts, with the same power: 344.7 and 345.2 mW now). Read from
the run's own files (ir/VDD.voltage.csv, power/instances.tsv, the DEF): the
worst spot of revision A lies at x = 290 um, the column where SO14's worst
spot also lay (289.9, 42.7), now at y = 101 among six strong leaf drivers of
the clock tree (BUFx24 and BUFx16f, 0.040 to 0.047 mW each, against about
0.033 before). The tops' trees, built again against the slices' new timing
views and latency, have 29 (A) and 32 (B) BUFx24 leaf drivers, against 11 and
17 before; in revision B a single BUFx24 leaf (0.049 mW) stands at a weak
spot of the column's grid. Both misses are listed in signoff/pending with
these figures; no attempt at them has been made yet. What would serve: bound
the leaf drivers to BUFx16f in the top's tree or spread them, or more straps
over the column.

Figures of this run, each level (from its ``figures:`` line):

=================  ==========  ==========  ==========  ==========  ==========
Level              Setup (ps)  Hold (ps)   Power (mW)  Cell area   Wire (um)
=================  ==========  ==========  ==========  ==========  ==========
gemv_slice         +24.5       +5.0        73.7        12,188      559,330
gemv_slice_revb    +16.8       +3.7        74.4        12,206      575,950
gemv_engine        +30.7       +4.7        344.7       7,497       647,200
gemv_engine_revb   +35.5       +2.6        345.2       7,461       636,610
=================  ==========  ==========  ==========  ==========  ==========

The floorplan check of revision A fails only on its listed row (utilization
60.0% at the floorplan, 60.03% unrounded, against 60%).
