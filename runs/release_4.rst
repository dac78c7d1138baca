Release 1.4: a stopped job's pulses kept from the next job
==========================================================

Release 1.4 mends one fault, in ``slice_ctrl`` and ``job_ctrl``. When CTRL
was written with ABORT and START together, pulses of the stopped job could
act on the job that the same write started:

* A slice's gated side could hold ``done_pulse``, ``error_pulse`` or
  ``mac_valid`` until its edge at the end of a + 2, after ``job_abort`` in
  cycle a, and the output flops passed them on in a + 1 to a + 3.
* Events that the slices raised before their ``job_abort`` arrived, two
  cycles after the stop, reached job control up to three cycles after the
  stop, when the next job was already BUSY. An OFFSET_BEHIND of the stopped
  job then stopped the next one with STATUS 0x404, a ``job_mac`` pulse
  started its MAC_CYCLES count early, and ``job_done`` pulses counted toward
  its completion.

The slice's output flops now take no ``job_done``, ``job_error`` or
``job_mac`` while ``job_abort``, ``abort_port`` or ``abort_hold`` is high,
and job control drops slice events from the cycle after a stop until the
next job's ``job_start`` has reached the slices (commit ``9f19775``). The
port rule is stated in doc/spec.rst. Both levels change, so every level of
both revisions was laid out again by the flow.

Tests
-----

Three new runs (tb/README.rst), on cases ``m64_k128_sets`` and
``err_offset_set1`` from tests/cases/stop_cases.py:

=================================  ==========================================  ============
Run                                Before the fix (commit ``413dea9``)         After
=================================  ==========================================  ============
``stop_tb abort_start_error``      fails: MAC_CYCLES 212 against 136 alone     passes
                                   at offset -36; STATUS 0x404 and no result
                                   beat at offsets -4 to -1 when run alone
``slice_jobs_tb abort_done``       fails at LANES 16 and 8: ``job_done`` in    passes
                                   a + 2 (offset 0) and a + 1 (offset 1)
``slice_jobs_tb abort_error``      fails at LANES 16 and 8: ``job_mac`` in     passes
                                   a + 1 (E - 6 to E - 3), ``job_error`` in
                                   a + 2 and a + 1 (E - 2, E - 1)
=================================  ==========================================  ============

The engine run was also built in Verilator, where it passes on the fixed RTL
and fails on the old one at the same first point. An engine sweep of ABORT
and START around a correct job's completion passed on the old RTL at every
offset, so it was not added: the stray ``job_done`` shows at the slice's
port only. ``make benches`` runs 25 runs and passes; the 12 engine runs pass.

L2: layouts of the fixed RTL
----------------------------

``make all REVISION=A THREADS=8`` took 14.1 minutes and the same for
revision B 12.7 minutes. Every level routed with no violation and no
overflow. The pictures of all four levels in doc/ are drawn from these
layouts (``make picture`` for revision B after its build):

==================  =======  =========  ======  ==============  ===========
Level               Cells    WNS (ps)   Hold    Hold buffers    Utilization
==================  =======  =========  ======  ==============  ===========
gemv_slice          66,848   +4.9       +4.6    1,249           62.7%
gemv_engine         37,098   +6.0       +2.1    2,196           85.9%
gemv_slice_revb     66,585   +2.5       +3.6    941             65.9%
gemv_engine_revb    36,812   +27.6      +1.9    2,127           86.9%
==================  =======  =========  ======  ==============  ===========

The slice synthesizes to 60,310 cells (60,170 in release 1.3). The three
gates of the fix are a small part of that; the rest is logic that synthesis
mapped differently. Revision A's floorplan now holds 16,520.1 of
27,513.2 um2, 60.04% against the limit of 60%, and the row is back in
signoff/pending with the three attempts of release 1.1 that missed it.

Project checks
--------------

C2 (revision A) and C3 (revision B) ran ``make -k check-flow check-slvt
check-xprop check-scan check-flat-timing check-idle-power check-floorplan
report-latency`` with ``equiv`` or ``equiv-revb``, and ``make check-pins``
for the top and the slice:

====================  =====================  =====================
Check                 Revision A (C2)        Revision B (C3)
====================  =====================  =====================
Closure bars          pass                   pass
Flat timing           SS +3.9 ps setup,      SS +8.1 ps setup,
                      FF +3.4 ps hold        FF +1.4 ps hold
SLVT share            7.8%                   12.7%
Idle power            5.5%                   5.8%
Scan shift            16 + 17 chains flush   16 + 17 chains flush
Four-state reset      pass                   pass
Floorplan             fails utilization      pass (65.9% final)
                      (60.04%), rest passes
Equivalence           both levels            both levels
Clock latency (SS)    slice 380.5 ps,        slice 390.6 ps,
                      top 576.7 ps           top 542.0 ps
Pins                  --                     639 and 518 pins keep
                                             their places
====================  =====================  =====================

Revision B's slice came out at 13.3% SLVT (7.8% in A) after its setup
repair, which lifts the engine's share to 12.7% against the limit of 25%.

Sign-off
--------

==========  =================  ==========================================
Run         Level              Outcome
==========  =================  ==========================================
SO23        gemv_slice         SIGNOFF PASS, setup +4.1 ps, hold +4.6 ps
SO24        gemv_engine        SIGNOFF PASS, setup +7.3 ps, hold +2.1 ps
SO25        gemv_slice_revb    SIGNOFF PASS, setup +3.5 ps, hold +3.7 ps
SO26        gemv_engine_revb   SIGNOFF PASS, setup +27.5 ps, hold +2.0 ps
==========  =================  ==========================================

Each ran with ``--record`` (SO23 with ``-j 6`` beside the revision B build,
the others with ``-j 8``) on the layouts of L2, one at a time.

SO23, ``gemv_slice``::

    SIGNOFF PASS gemv_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack setup/func/SS: 0.004131 ns (at least 0), res_ready to u_accumulator.buffer_count[2]$_DFF_P_/D
    slack hold/func/FF: 0.004607 ns (at least 0), u_accumulator.g_token[3].u_adder.sum[9]$_DFF_P_/QN to u_accumulator.u_rows.u_macro/wd_in[105]
    ir drop/VDD: 0.46429 % (at most 2), 3.25 mV at rebuffer5230 (171.666, 62.64)
    ir drop/VSS: 0.384 % (at most 2), 2.69 mV at rebuffer6488 (9.774, 43.47)
    power total: 73.26 mW on the run test=workload, mode func, corner TT
    drc deck: ran 258 rules
    mutants all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)

SO24, ``gemv_engine``::

    SIGNOFF PASS gemv_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    slack setup/func/SS: 0.007334 ns (at least 0), w_tdest[0] to u_weight_distributor.ready_q$_DFF_P_/D
    slack hold/func/FF: 0.002071 ns (at least 0), a_data[109] to u_act_banks.load_data[1][109]$_DFFE_PP_/D
    ir drop/VDD: 0.62943 % (at most 1), 4.41 mV at u_slice2 (15.166, 74.972)
    ir drop/VSS: 0.62314 % (at most 1), 4.36 mV at u_slice3 (476.591, 74.971)
    power total: 345.4 mW on the run test=workload, mode func, corner TT
    drc deck: ran 258 rules
    mutants all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)

SO25, ``gemv_slice_revb``::

    SIGNOFF PASS gemv_slice_revb: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    slack setup/func/SS: 0.003517 ns (at least 0), res_ready to u_accumulator.buffer_count[2]$_DFF_P_/D
    slack hold/func/FF: 0.003747 ns (at least 0), strm_data[95] to u_input.g_slot[2].word[95]$_DFF_P_/D
    ir drop/VDD: 0.32586 % (at most 2), 2.28 mV at clkbuf_leaf_35__019692_ (5.454, 77.76)
    ir drop/VSS: 0.59671 % (at most 2), 4.18 mV at clkbuf_5_10__f__019692_ (10.422, 109.89)
    power total: 73.81 mW on the run test=workload, mode func, corner TT
    drc deck: ran 258 rules
    mutants all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)

SO26, ``gemv_engine_revb``::

    SIGNOFF PASS gemv_engine_revb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    slack setup/func/SS: 0.027459 ns (at least 0), w_tvalid to clockgate$_499/ENA
    slack hold/func/FF: 0.002009 ns (at least 0), u_act_banks.load_data[0][24]$_DFFE_PP_/QN to u_act_banks.g_bank[3].u_sram.u_macro/wd_in[24]
    ir drop/VDD: 0.66171 % (at most 1), 4.63 mV at u_slice2 (13.897, 74.975)
    ir drop/VSS: 0.66757 % (at most 1), 4.67 mV at u_slice3 (451.935, 74.975)
    power total: 345.4 mW on the run test=workload, mode func, corner TT
    drc deck: ran 258 rules
    mutants all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)

Figures of SO23 and SO24 (revision A):

* Coverage: 99.2% of lines and 99.0% of branches at the top with the extra
  benches; 99.8% and 99.1% in the slice.
* Mutants: 29 of 30 and 18 of 20 at the top, 28 of 30 and 19 of 20 in the
  slice's draw.
* Throughput: 63.9 weights a cycle on the workload, STREAM_WAIT 266 cycles.
* Every engine run passes, and its wake-up assertion (a beat offered while
  idle is accepted within 4 cycles) never fired.

Figures of SO25 and SO26 (revision B): IR drop of the slice 0.33% (VDD)
and 0.60% (VSS), of the top 0.66% and 0.67%; power 73.8 mW a slice and
345.4 mW the block; mutants as in revision A, from the same RTL, with the
same survivors.

Survivors, listed and not answered by a new test:

* slice: ``accumulator.sv:165`` reset stuck in ``drain_done``;
  ``gemv_slice.sv:309`` one decoder's busy stuck at 1; ``stream_input.sv:254``
  ``pending`` held at 1, which only keeps the root clock gate open and which
  the project bench's root-gate checker catches outside sign-off.
* top: ``gemv_slice.sv:309`` one decoder's busy inverted;
  ``weight_distributor.sv:171`` ``flush_push`` stuck at 0 in the branch for a
  kept beat that ends a segment; ``chunk_fetch.sv:173`` a constant of the
  clear branch.

CI
--

CI14 ran ``.ci/run`` on a clean clone of ``1340275`` with an empty HOME,
alone on the machine: 62 passed, 0 failed, in 18.6 minutes. The slice's
floorplan check failed its utilization item, which passed as the row of
signoff/pending. The build's final DEFs of all four levels equal those that
SO23 to SO26 signed off, byte for byte. A first attempt (CI14a) ran with
the environment cleared as well as HOME, and stopped at synthesis without
the kit's path; it is not counted.

Not done
--------

* The slice's floorplan utilization of revision A is 60.04% against 60%
  (signoff/pending).
* The tops' clock latency at SS is above the design target of about 500 ps
  in doc/spec.rst: 576.7 ps (A) and 542.0 ps (B). Both slices now meet 400.
* No whole ``make signoff`` ran on a clean checkout. The levels were signed
  off one at a time on the build of this record.
