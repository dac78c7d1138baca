Router layers and the slice's mutant draw
=========================================

These runs were made on a new machine, after a rebuild from a clean build
folder at commit ``67b286e`` (R1). The rebuild gave the same flow figures as
C4 and G1 at 8 threads, so the earlier sign-off records still describe it.

Mutants at the slice
--------------------

The bench gained two stimuli: sets sent one whole segment after another
(``slice_serial``), and the stream of a faulty job (``err_offset_early``)
offered while the job before it is held by back-pressure on ``r_``. The
slice's draw then caught 27 of 30 mutants in all logic and 18 of 20 in
control logic (run MS1, ``signoff run --only lock,design,bench,mutants`` at
``gemv_slice``)::

    PASS  bench        14 of 14 items passed, 86 s
    FAIL  mutants      2 of 3 items passed, 541 s
            fail pending/all: nothing fails under the pending row gemv_slice:mutants:all: remove the row

The only failed item was the stale pending row, which was removed. Each of the
five survivors was applied by hand to a copy of the RTL and run through all
eleven bench runs with the output ports logged every cycle. None changes a
port behaviour that doc/interface.rst defines:

- accumulator.sv:165, ``drain_done`` without its reset. The top stretches
  every core reset to at least 17 cycles at the slice, and two gated edges in
  reset clear the register anyway. Port logs were identical at 104 reset
  points in the core_reset run.
- stream_buffer.sv:35, half 1 written during a read. The write lands on a
  word that the fetch has just read and never reads again before the half is
  refilled. Only an SRAM model that corrupts the read on a write cycle would
  show it.
- gemv_slice.sv:308 and stream_input.sv:251, the root clock gate held open.
  Results, STATUS, ``idle`` and the wake-up bound hold, and some result beats
  move by one cycle, which the specification leaves free. Only idle power shows
  them.
- mac_array.sv:123, ``sum_row`` loaded every cycle. It changes only while
  ``sum_valid`` is low, when no consumer reads it.

These stay as known weaknesses of the bench. No test was added for them.

V0.M1.AUX.3
-----------

The deck's markers (two in the slice, one in the top) sat on cell pins where
the detailed router had drawn its own M1: at (156.03, 139.18) a via landing
3 nm off an AOI21x1 pin with 7 nm patches beside it, and at (108.05, 77.89)
and the top's (253.02, 195.07) a vertical M1 jumper between two V1 vias that
crossed a pin's M1 at its V0. Either way the V0 is no longer as wide as the
merged M1 around it. The router's own rules do not hold this. The flow passed
``-bottom_routing_layer M1`` to detailed routing, so the router was free to
draw on M1. It now starts at M2 at both levels (commit ``53434e7``) and still
reaches the pins by vias (runs M1S and M1E).

.. list-table::
   :header-rows: 1

   * - Figure
     - C4 / G1 (M1 allowed)
     - M1S / M1E (from M2)
   * - Slice WNS, hold (flow, SS / SS and FF)
     - +1.4 ps, +7.3 ps
     - +2.3 ps, +7.1 ps
   * - Top WNS, hold (flow)
     - +5.2 ps, +8.3 ps
     - +1.2 ps, +9.0 ps
   * - Router violations, overflow
     - 0, 0
     - 0, 0
   * - Slice V0.M1.AUX.3 markers (deck)
     - 2
     - 0
   * - Flat timing, func SS
     - -1.0 ps
     - -7.3 ps

The slice's deck run (SO4, ``--only drc``)::

    FAIL  drc          3 of 4 items passed, 1252 s
            fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row gemv_slice:drc:rule/V0.M1.AUX.3: remove the row
            note: the deck ran on 57 of the die's 285 windows; --seed draws others

So the rule is clean in the windows drawn, and the stale row was removed. The
top's deck run (SO5) was stopped after 44 minutes without a result, so its
row stays. No whole sign-off run has been made on these layouts.

Equivalence, scan shift through all 17 chains and the SLVT share (7.5%) pass
on the new netlists. Flat timing at func SS moved from -1.0 ps to -7.3 ps. The
worst path now runs from ``w_tdata[195]`` through an input buffer and five
hold buffers to ``u_weight_distributor.held_data[195]``::

                      599.5  599.5   clock network delay (propagated)
                      320.0  919.5 v input external delay
                            1196.3   data arrival time
                      512.8 1226.8   clock network delay (propagated)
                              -7.3   slack (VIOLATED)

The input budget assumes 599.5 ps of latency, but the capturing registers are
clocked at 512.8 ps. The hold buffers that FF needs therefore cost setup at
SS. This is the same cause as before, and it is listed in signoff/pending. The
idle-power check was not rerun on these layouts.
