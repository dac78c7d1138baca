Release 1.2: STREAM_WAIT as an ECO on the signed-off tops
=========================================================

Register 9, STREAM_WAIT, counts the clk cycles of a job in which BUSY is 1 and
no weight beat is offered (doc/interface.rst). It was asked for after release
1.1 (tag ``v1.1``, run MS3) was signed off, so we made it as an ECO on the
routed tops of release 1.1 (doc/eco_plan.rst). The frozen RTL, model and bench
stay as they are, and ``make`` still rebuilds release 1.1's databases byte for
byte: at this record's commit both tops' ``6_final.def`` equal MS3's
(md5 ``c17ce4d6...`` for A and ``27fa4d68...`` for B), and the slices' GDS
too.

Every build here is ``make eco-layout THREADS=8`` on the release layouts, on
a machine where one ECO level takes about 5 minutes. The figures of the final
layouts come from runs ME1 and ME2 below.

The change in RTL
-----------------

The RTL patch (eco/rtl.patch) touches ``reg_file`` and one port connection in
``gemv_engine``. Two versions were laid out before the one that stands:

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL
     - Worst setup after the change stage, SS
     - Cause
   * - E1
     - 32-bit count with saturation, the BUSY and ``w_tvalid`` term in a
       register beside the register file
     - -256 ps
     - the synthesized incrementer is a chain of 15 OR and NAND gates, and
       the carry runs through all 32 bits
   * - E2
     - two halves of 16 bits with registered all-ones flags
     - -250 ps
     - still 15 levels in each half
   * - E3
     - four bytes with registered all-ones flags
     - -280 ps
     - the count now meets; ``w_tvalid`` crosses 430 um from the west edge to
       the register file inside its 394 ps budget
   * - E4
     - ``w_tvalid`` alone in a register of its own, placed beside its port,
       BUSY delayed one cycle to match
     - -257 ps before repair, +26.3 ps after
     - the long wire is now a full cycle from that register to the count
       and the repair buffers it

E4 keeps the behaviour that doc/interface.rst gives (a counted cycle reaches
the register two cycles after it), so the bench did not change with it.

ECO trials on the layout
------------------------

The first sign-off run of revision A's ECO top (run D1, ``--only
logic,timing,layout,decks``) passed all but two checks, each mended at its
cause before the runs below:

* electrical: 33 pins over the 320 ps slew limit. The patch reuses a start net
  of the old read multiplexer, driven by an INVx1, for 31 new gates, and the
  scan chain ran 400 um from the new flops to the sampling register. The
  repair stage now runs ``repair_design`` first, which buffers such nets, and
  each new flop joins the chain at the link nearest to it.
* clocks: the sampling register was hung on the leaf whose buffer lay
  nearest, 199 um away (clock slew 107 ps, 42 ps after the mean against the
  35.7 ps port skew bar). The registers of the weight port sit behind clock
  gates, whose leaves can't clock a free-running register, so the sampling
  register now stands beside the nearest register on a leaf with room
  (``job_abort_q[2]``, 191 um from the port's buffer), on that leaf.

A first repair stage (run H1) with a hold margin of +1 ps put 1,221 hold buffers into
revision A, because any margin of zero or more pads every end that holds
narrowly. It now repairs at -0.5 ps and pads the few ends under 1 ps with one
buffer each, as the release's own ECO rounds do.

First ECO, with the dead gates removed: runs ECO-A and ECO-B
------------------------------------------------------------

This ECO removed the routed gates that the change left without loads. Both
levels signed off (ME1, ME2 below), but a removed gate is a start cell that
goes, which the placement item of the ``[frozen]`` table only passed with
the 108 and 121 gates listed as exceptions. The final ECO (ECO-A2 and
ECO-B2, at the end of this record) leaves them in place instead.

``make eco-layout THREADS=8`` at commit ``6c17978`` built both ECO tops in
10 minutes. The patch is the same in both revisions, since they share one
netlist: 38 registers and 4 clock gates, and 227 gates, of which the count
in four bytes, the new read multiplexer of ``answer_data`` and the BUSY
delay. The 32 bits of ``u_reg_port.answer_data`` are the only start
registers whose inputs change. Of the routed cells, those of the old read
multiplexer that then drive nothing go: 108 in A and 121 in B, whose
netlist buffers that multiplexer differently. The new flops joined 28 (A)
and 18 (B) chain links, and the four new clock gates and the two free
registers hang on existing leaves of the tree (at most 23 pins each), so no
new leaf buffer was needed.

Sign-off's own count against the release DEF (figures of ME1 and ME2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Target (doc/eco_plan.rst)
     - Revision A
     - Revision B
   * - cells_added
     - at most 400
     - 307
     - 288
   * - cells_removed
     - at most 130
     - 108
     - 121
   * - cells_moved
     - 0
     - 0
     - 0
   * - cells_resized
     -
     - 0
     - 0
   * - nets_rerouted
     - at most 1,500
     - 1,300
     - 1,133

Slack of the functional mode, before (release 1.1, MS3) and after (ME1,
ME2), in ps. In shift mode setup moved by at most 0.1 ps, and hold reads as
in the functional mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - A setup before / after
     - A hold before / after
     - B setup before / after
     - B hold before / after
   * - SS
     - +25.6 / +23.6
     - +3.1 / +4.4
     - +17.6 / +16.8
     - +27.4 / +18.1
   * - TT
     - +118.2 / +106.7
     - +3.5 / +4.9
     - +107.8 / +106.3
     - +13.3 / +9.2
   * - FF
     - +164.1 / +149.5
     - +3.7 / +1.3
     - +156.4 / +155.9
     - +3.8 / +1.2

The worst paths after the change are the release's own (the weight port's
paths at SS); the FF hold of 1.2 to 1.3 ps is the floor that the repair
stage pads to, on the new scan links. The change stage left the new paths at
-71.7 ps setup and -14.6 ps hold in A before repair
(``reports/7_1_change.corners.txt``), and the repair stage, with every start
cell dont_touch, inserted 17 buffers for slew on 13 nets, resized 13 new
cells and added 32 hold buffers in A (16, 14 and 17 in B).

ME1 and ME2: sign-off of the first ECO levels
---------------------------------------------

``signoff run signoff/LEVEL.toml -j 12 --record`` on the layouts above, with
release 1.1's slice runs (MS3, the same GDS byte for byte) beside them. ME1
took 31 minutes and ME2 36 (DRC most of it). Both end::

    SIGNOFF PASS gemv_engine_eco: 31 passed; not applicable: antenna, faults, record
    SIGNOFF PASS gemv_engine_revb_eco: 31 passed; not applicable: antenna, faults, record

Excerpts of ME1 (A)::

    PASS  frozen       5 of 5 items passed
            note: placement: frozen.except allows 108 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
        drop/VDD 0.62957 % (at most 1), 4.41 mV at u_slice2 (15.166, 74.972)
    goals: bench_weights_per_cycle 63.9 (at least 63.4), cells_added 307 (at most 400),
           cells_moved 0 (at most 0), cells_removed 108 (at most 130), nets_rerouted 1300 (at most 1500)
    figures: power_mw=345.75 setup_slack_ns=0.023639 hold_slack_ns=0.001337 bench_stream_wait_cycles=266

Excerpts of ME2 (B)::

    PASS  frozen       5 of 5 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
        drop/VSS 0.66757 % (at most 1), 4.67 mV at u_slice3 (451.935, 74.975)
    goals: cells_added 288 (at most 400), cells_moved 0 (at most 0), cells_removed 121 (at most 130),
           nets_rerouted 1133 (at most 1500)
    figures: power_mw=345.68 setup_slack_ns=0.016822 hold_slack_ns=0.001198

The mutants' four survivors are release 1.1's (``gemv_slice.sv:308``,
``weight_distributor.sv:168``, ``slice_ctrl.sv:219``,
``chunk_fetch.sv:173``); the one mutant drawn in the changed register file
is caught.

Project checks on the first ECO tops: run MEC
---------------------------------------------

``make checks-eco``, ``make equiv-eco`` and ``make check-pins-eco`` at
``6c17978``:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - flat timing, func SS setup / FF hold
     - +24.7 / +1.3 ps (196 drivers without parasitics, none with a wire)
     - +13.7 / +1.2 ps (181)
   * - SLVT share
     - 7.9% of 306,191 cells
     - 8.8% of 304,544 cells
   * - idle standard-cell power
     - 6.1% of full load
     - 5.5%
   * - scan shift
     - 16 slice chains and 17 top chains flush, longest 5,673 flops
     - the same
   * - four-state reset
     - 5 groups pass
     - 5 groups pass
   * - clock latency, SS mean
     - 565.4 ps (release 565.0)
     - 537.7 ps (release 537.6)
   * - floorplan
     - the top passes; the slice's listed utilization row fails as in MS3
     - passes
   * - equivalence with the patched RTL
     - equivalent in 13 s
     - equivalent in 13 s
   * - pins
     - no drift from release 1.1, 639 signal pins
     - no drift from release 1.1, nor from A's ECO top

The placement pictures with the new cells ringed are
doc/gemv_engine_eco_placement.png (307 cells in 9 groups) and
doc/gemv_engine_revb_eco_placement.png (288 in 4).

Verification of the change
--------------------------

The patched bench (eco/tb.patch) holds every STREAM_WAIT read to bounds
worked out from the ports, adds the run ``stream_wait`` (pauses, ABORT, an
error, ``rst_n`` and ``reg_rst_n`` alone, reads right after each reset,
and a rejected START), and binds an exact per-cycle checker into the RTL
only, which saw reads in every cycle from two before a job's last cycle to
two after it. The workload's stream starts 64 cycles after START, outside
the MAC window, and still gives 63.90 weights a cycle with STREAM_WAIT at
266. A unit bench on ``reg_file`` shows the stop at 0xFFFF_FFFF.

Weaknesses, listed and not mended:

* The stop at 0xFFFF_FFFF is shown from a count that starts there (every
  flop at 1, no reset), not by counting into it, which takes 2^32 cycles;
  sign-off's mutants sit in a flattened copy that the unit bench does not
  read, so no mutant check covers the stop.
* Outside the RTL checker, the bench places START to about 35 cycles only,
  so a count that starts a cycle early or late is caught in netlist runs
  only where a beat is offered through the START handshake; jobs ending on
  an error have a lower bound of 0.
* Pauses inside the workload's stream cost throughput at 4 bits a weight
  (four 24-cycle pauses gave 63.28), so the workload pauses only before its
  first beat and after its last.


CI8: a clean clone of the first ECO
-----------------------------------

``.ci/run`` on a clean clone of ``6c17978`` in the
work folder, with an empty HOME and 8 threads: 75 passed, 0 failed, in 41.5
minutes, while ME2 ran beside it with 12 cores. Its build rebuilt both
revisions and both ECO tops to the same ``6_final.def`` and ``6_final.v`` as
the layouts of ME1 and ME2, byte for byte (md5 of the ECO netlists
``e4b7fe43...`` in A and ``13a33a2a...`` in B).

The final ECO: no start cell removed (ECO-A2, ECO-B2)
-----------------------------------------------------

Commit ``a66bdac`` leaves the routed gates that the change leaves without
loads in place (108 in A, 121 in B), so that placement is kept whole with no
exception. The first build of it (``a66bdac``) failed sign-off's frozen
check on one start cell of A, ``_30227_``, an INVx1 that drives 31 new gates
and that the resizer shifted one site while it buffered that net, although
the cell was dont_touch; detailed placement moved nothing. Commit
``da22331`` puts every start cell's master and place back after the repairs
(one cell in A, none in B) and holds the start cells FIRM while the router
runs. Both ECO tops were built at ``da22331`` (B twice, to the same DEF).

.. list-table::
   :header-rows: 1

   * - Figure (ME3, ME4)
     - Target
     - Revision A
     - Revision B
   * - cells_added
     - at most 400
     - 303
     - 294
   * - cells_removed
     - 0
     - 0
     - 0
   * - cells_moved, cells_resized
     - 0
     - 0, 0
     - 0, 0
   * - nets_rerouted
     - at most 1,500
     - 1,200
     - 1,091
   * - start gates left without loads
     -
     - 108
     - 121

Slack of the functional mode in ps, before (MS3) and after (ME3, ME4):

.. list-table::
   :header-rows: 1

   * - Corner
     - A setup before / after
     - A hold before / after
     - B setup before / after
     - B hold before / after
   * - SS
     - +25.6 / +24.0
     - +3.1 / +4.5
     - +17.6 / +17.4
     - +27.4 / +3.1
   * - TT
     - +118.2 / +106.2
     - +3.5 / +4.2
     - +107.8 / +106.9
     - +13.3 / +6.3
   * - FF
     - +164.1 / +148.7
     - +3.7 / +0.9
     - +156.4 / +156.2
     - +3.8 / +2.3

Shift mode's setup is within 0.7 ps of MS3's and its hold reads as the
functional mode's. A's FF hold of 0.9 ps is a new scan link's, which the
repair stage leaves above its -0.5 ps margin and under its 1 ps floor after
the last routing; it passes.

ME3 and ME4: sign-off of the final ECO levels
---------------------------------------------

``signoff run signoff/LEVEL.toml -j 12 --record`` at ``da22331``, with the
slices' MS3 runs beside them::

    SIGNOFF PASS gemv_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS gemv_engine_revb_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Excerpts::

    ME3  PASS  frozen       4 of 4 items passed
             placement 0 changes; pins, pin_order, outline 0 changes
    ME3  goals: cells_added 303 (at most 400), cells_moved 0 (at most 0),
                cells_removed 0 (at most 0), nets_rerouted 1200 (at most 1500)
    ME3  ir: drop/VDD 0.62957 % (at most 1), 4.41 mV at u_slice2 (15.166, 74.972)
    ME3  figures: power_mw=345.75 setup_slack_ns=0.024007 hold_slack_ns=0.000943
    ME4  goals: cells_added 294, cells_moved 0, cells_removed 0, nets_rerouted 1091
    ME4  ir: drop/VSS 0.66757 % (at most 1), 4.67 mV at u_slice3 (451.935, 74.975)
    ME4  figures: power_mw=345.68 setup_slack_ns=0.017422 hold_slack_ns=0.002300

Bench (16 items), coverage (98.9% of lines, 98.1% of branches), mutants
(96.7% and 85.0%, the same four survivors as release 1.1), equivalence with
the patched synthesis, rtl, clocks, electrical, DRC and LVS pass at both
levels.

MEC2: project checks on the final ECO tops
------------------------------------------

``make checks-eco``, ``equiv-eco``, ``check-pins-eco``, ``eco-pictures`` and
``handoff-eco`` at ``da22331``:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - flat timing, func SS setup / FF hold
     - +24.7 / +0.9 ps
     - +16.8 / +1.5 ps
   * - drivers without parasitics
     - 228 (196 as released, and the 32 outputs of gates left without
       loads), none with a wire
     - 213 (181 and 32), none with a wire
   * - SLVT share, idle power
     - 7.9%, 6.1%
     - 8.8%, 5.5%
   * - scan shift, four-state reset
     - 17 top chains flush, reset passes
     - the same
   * - clock latency, SS mean
     - 565.4 ps
     - 537.8 ps
   * - floorplan
     - the slice's listed utilization row fails as in MS3; the top passes
     - passes
   * - equivalence with the patched RTL
     - equivalent in 18 s
     - equivalent in 18 s
   * - pins
     - no drift from release 1.1
     - no drift from release 1.1, nor from A's ECO top

The pictures doc/gemv_engine_eco_placement.png (303 cells) and
doc/gemv_engine_revb_eco_placement.png (294) ring the new cells.

CI9: a clean clone of the final ECO
-----------------------------------

``.ci/run`` on a clean clone of ``da22331`` in the work folder, empty
HOME, 8 threads: 73 passed, 0 failed, in 43.7 minutes, while ME4 ran beside
it with 12 cores. Its build gave the same ``6_final.def`` as the signed-off
layouts for all six levels, and the same ECO netlists (md5 ``752765eb...``
in A, ``e9591702...`` in B), byte for byte. CI took 25 minutes for release
1.1 alone (CI7); the ECO steps and the sign-off runs beside it account for
the rest, and no uncontended run was made.

Not done: the whole ``make signoff`` with the ECO levels was not run on a
clean checkout. The release levels' runs are MS3's, the ECO levels' ME3 and
ME4 on one build, and CI9 rebuilt every layout from a clean clone.

After these runs the change stage was tidied (one procedure for the pin
centres, no empty-net sweep): both ECO tops rebuild at the release commit to
the signed-off ``6_final.def``, ``6_final.v`` and scan chains byte for byte.
The routed pictures doc/gemv_engine_eco.png and doc/gemv_engine_revb_eco.png
are drawn from those layouts.
