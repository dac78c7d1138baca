Release 1.3: the stop and LANES 8 mends, laid out anew
======================================================

Release 1.3 folds register 9 (STREAM_WAIT) into the RTL and mends three
faults of the slice and the weight distributor:

* The next job's first beat, taken as a job stopped, could be split. The
  distributor kept it at the flush and offered its low half while the slices
  were still clearing, and the slice took that half in the cycle in which its
  abort clear dropped it. The next job then stopped with BAD_SEGMENT.
* A ``job_abort`` up to three cycles after ``job_start`` left the start
  stages of ``slice_ctrl`` running, so the fetch started after the abort and
  the next job returned wrong rows or stopped with OFFSET_BEHIND.
* At LANES 8, ``blocks`` held 5 bits and 256 rows wrapped to 0 blocks, so the
  job stopped with BAD_SEGMENT.

The mends are in ``weight_distributor``, ``stream_input`` and ``slice_ctrl``
(commit ``e44bb96``), with the port rules in doc/spec.rst and
doc/interface.rst. The slices and the top change, so every level of both
revisions was laid out again by the flow, and the ECO levels of release 1.2
leave the build. Their scripts and patches stay in the tree and run at tag
``v1.2``.

Every count and width of the slice was read against LANES 8 and 16.
``blocks``, ``block`` and ``block_last`` were the only ones too narrow:
``fetch_chunks`` holds 17 bits, ``group`` 9, the chunk lane of chunk_fetch
wraps at LANES - 1, the decoders' read delay stays within 6 bits, the
crossbar's part select within its 128 bits, and ``tile_broadcast``'s 5-bit
block would hold 32 blocks too, though the engine fixes LANES at 16.

Every build is ``make final abstract REVISION=A THREADS=8`` and the same for
revision B, on a machine where one revision builds in about 13 minutes.

L0: the folded RTL before the mends
-----------------------------------

Both revisions were built from the RTL with register 9 folded in and nothing
else changed, to see the machine and the flow before the mends. Every level
routed with no violation and no overflow:

===================  =========  ==========
Level                WNS (ps)   Hold (ps)
===================  =========  ==========
gemv_slice           +22.5      +5.0
gemv_engine          +30.4      +2.2
gemv_slice_revb      +18.1      +1.5
gemv_engine_revb     +13.8      +3.9
===================  =========  ==========

Sign-off of that slice (SO17, ``-j 4``) passed every check but ``record``,
whose figures had moved with the RTL. It took 39 minutes beside the
revision B build.

Tests before the mends
----------------------

The new benches (tb/README.rst) were run on the RTL of L0 before the mends
went in. ``stop_tb`` failed in all three runs: the next job read STATUS
0x504 after a BAD_SEGMENT stop with its first beat two cycles after the
faulty one, 0x504 after an ABORT at one offset (the beat taken five cycles
after the request was sampled), and 0x404 after each of the five stream
faults sent before START. ``slice_jobs_tb`` failed ``abort_next`` and
``abort_start`` at both lane counts and ``rows`` at LANES 8, and passed
``rows`` at LANES 16. On the mended RTL all 20 runs of ``make benches``
pass, and so do the twelve runs of the engine bench. ``make benches`` itself,
run on a copy of the tree with the RTL before the mends, failed 9 runs and
exited 2, the unit benches passing as before.

L1: layouts of the mended RTL
-----------------------------

==================  =======  =========  ======  ==============  ===========
Level               Cells    WNS (ps)   Hold    Hold buffers    Utilization
==================  =======  =========  ======  ==============  ===========
gemv_slice          66,717   +17.8      +4.8    1,091           62.6%
gemv_engine         37,167   +9.7       +3.2    2,054           85.9%
gemv_slice_revb     66,912   +9.2       +0.4    1,451           65.9%
gemv_engine_revb    37,424   +11.5      +3.1    2,312           87.0%
==================  =======  =========  ======  ==============  ===========

The slice synthesizes to 60,170 cells (60,339 before). Its floorplan now
holds 16,506.9 of 27,513.2 um2, 59.996% against the limit of 60%, so the row
that release 1.1 listed at 60.03% is met and left signoff/pending. The
margin is 1 um2.

The top's worst path of revision A is ``w_tvalid`` to the input stage's
clock gate, +9.7 ps against +30.4 in L0. The path runs through the accept
logic, which the new ``held_new`` flop also loads; the loss was not traced
further.

Every project check of revision A passed on L1 (run C1): flat timing func
SS +8.2 ps setup and FF +5.4 ps hold, SLVT 8.7%, idle power 6.7%, every scan
chain, the four-state reset, equivalence of both levels, the closure bars and
the floorplan.

B1, B2: revision B's input ends against flat timing
---------------------------------------------------

Flat timing of revision B failed FF hold at four ends fed by input ports,
which the top's own timing and sign-off held by 2.9 to 3.5 ps::

    FAIL flat_timing func FF: WNS 143.3 ps, TNS 0.0 ps, worst hold -0.8 ps
    r_tready to u_result_drain.out_valid           -0.8 ps (alone +2.9)
    w_tdata[49] to u_weight_distributor.held_data  -0.5 ps (alone +3.3)

The ports' delays count from the mean clock arrival at the registers. Timed
flat, the slices' registers stand in place of their views and that mean
moves, so these paths read 3.7 to 4.8 ps less hold than alone. Revision A's
ports hold by 5.4 ps or more flat, so only revision B is padded. Its second
ECO round now gives each input end that holds by less than a floor one BUFx2,
where its setup has 40 ps to spare (``eco_input_hold_floor`` in
flow/gemv_engine/revb.tcl):

====  ======  ======  ==========  ===========  ===============
Run   Floor   Ends    Flow WNS    Flow hold    Flat FF hold
====  ======  ======  ==========  ===========  ===============
L1    none    0       +11.5 ps    +3.1 ps      -0.8 ps
B1    6 ps    22      +7.4 ps     +4.5 ps      -0.5 ps
B2    8 ps    37      +7.4 ps     +5.6 ps      +3.2 ps
====  ======  ======  ==========  ===========  ===============

In B1 the rerouting of the padded nets left ``a_data[88]`` to
``load_data[0][88]`` at 4.3 ps alone (5.7 before the round), which read
-0.5 ps flat. B2 is the delivered layout. Its project checks all pass: flat
func SS +10.5 ps setup and FF +3.2 ps hold, SLVT 7.7%, idle power 5.5%,
utilization 65.9% of the final core, every scan chain, the reset, equivalence
and the closure bars.

Sign-off
--------

==========  =================  =====================================================
Run         Level              Outcome
==========  =================  =====================================================
SO18        gemv_slice         ERROR in mutants: the slice's extra bench
                               ``slice_jobs_tb`` sets LANES, which the mutant
                               builds do not have; the bench left the slice's
                               configuration, every other check passed
SO19        gemv_slice         SIGNOFF PASS, setup +16.8 ps, hold +4.7 ps
SO20        gemv_engine        SIGNOFF PASS, setup +10.3 ps, hold +3.8 ps
SO21        gemv_slice_revb    SIGNOFF PASS, setup +7.9 ps, hold +0.7 ps
SO22        gemv_engine_revb   SIGNOFF PASS, setup +7.1 ps, hold +5.6 ps
==========  =================  =====================================================

Each ran with ``-j 8 --record`` (SO19 with ``-j 4``) on the layouts of L1 and
B2, one at a time. Two partial runs (``--only slack``) of revision B's top
gave setup +11.2 / hold +2.9 ps on L1 (SL1) and +7.1 / +4.3 ps on B1 (SL2).

Excerpts of each run's report (the check summary, the worst setup and hold
item, drop, power, the rule deck and the mutant draw):

SO19, ``gemv_slice``::

    SIGNOFF PASS gemv_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack setup/func/SS: 0.016808 ns (at least 0), res_ready to u_accumulator.buffer_count[2]$_DFF_P_/D
    slack hold/func/FF: 0.004728 ns (at least 0), job_code_symbol[32] to u_ctrl.code_symbol[32]$_DFFE_PP_/D
    ir drop/VDD: 0.71814 % (at most 2), 5.03 mV at clkbuf_6_0__f__019692_ (172.53, 95.04)
    ir drop/VSS: 0.64186 % (at most 2), 4.49 mV at clkbuf_leaf_38__019692_ (10.422, 107.19)
    power total: 73.26 mW on the run test=workload, mode func, corner TT
    drc deck: ran 258 rules
    mutants all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)

SO20, ``gemv_engine``::

    SIGNOFF PASS gemv_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    slack setup/func/SS: 0.01027 ns (at least 0), w_tvalid to clockgate$_502/ENA
    slack hold/func/FF: 0.003817 ns (at least 0), w_tdata[80] to u_weight_distributor.held_data[80]$_DFFE_PP_/D
    ir drop/VDD: 0.62957 % (at most 1), 4.41 mV at u_slice2 (15.166, 74.972)
    ir drop/VSS: 0.62314 % (at most 1), 4.36 mV at u_slice3 (476.591, 74.971)
    power total: 345.9 mW on the run test=workload, mode func, corner TT
    drc deck: ran 258 rules
    mutants all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)

SO21, ``gemv_slice_revb``::

    SIGNOFF PASS gemv_slice_revb: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    slack setup/func/SS: 0.007884 ns (at least 0), res_ready to u_accumulator.buffer_count[1]$_DFF_P_/D
    slack hold/func/FF: 0.000696 ns (at least 0), strm_header to u_input.g_slot[0].word[128]$_DFF_P_/D
    ir drop/VDD: 0.34743 % (at most 2), 2.43 mV at clkbuf_leaf_54__019692_ (61.398, 10.8)
    ir drop/VSS: 0.47986 % (at most 2), 3.36 mV at u_chunk_table.landing_data[0][18]$_DFFE_PP_ (10.233, 115.83)
    power total: 73.37 mW on the run test=workload, mode func, corner TT
    drc deck: ran 258 rules
    mutants all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)

SO22, ``gemv_engine_revb``::

    SIGNOFF PASS gemv_engine_revb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    slack setup/func/SS: 0.007065 ns (at least 0), r_tready to u_result_drain.last_accepted$_DFF_P_/D
    slack hold/func/FF: 0.005573 ns (at least 0), u_act_banks.load_data[1][115]$_DFFE_PP_/QN to u_act_banks.g_bank[7].u_sram.u_macro/wd_in[115]
    ir drop/VDD: 0.66171 % (at most 1), 4.63 mV at u_slice2 (13.897, 74.975)
    ir drop/VSS: 0.66757 % (at most 1), 4.67 mV at u_slice3 (451.935, 74.975)
    power total: 345.3 mW on the run test=workload, mode func, corner TT
    drc deck: ran 258 rules
    mutants all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)

Figures of SO19 and SO20 (revision A):

* IR drop: slice 0.72% (VDD) and 0.64% (VSS) of 2%, top 0.63% and 0.62% of 1%.
* Power on the workload: 73.3 mW a slice, 345.9 mW the block.
* Coverage: 99.2% of lines and 99.0% of branches with the extra benches, 98.9%
  and 98.1% by the engine bench alone.
* Mutants: 29 of 30 and 18 of 20 at the top, 28 of 30 and 18 of 20 in the
  slice's draw.

Figures of SO21 and SO22 (revision B): IR drop of the slice 0.35% (VDD) and
0.48% (VSS), of the top 0.66% and 0.67%; power 73.4 mW a slice and 345.3 mW
the block; mutants as in revision A, from the same RTL.

Survivors, listed and not answered by a new test:

* slice: ``accumulator.sv:165`` reset stuck in ``drain_done``;
  ``gemv_slice.sv:309`` one decoder's busy stuck at 1; ``stream_input.sv:254``
  ``pending`` held at 1, which only keeps the root clock gate open and which
  the project bench's root-gate checker catches outside sign-off;
  ``mac_array.sv:123`` ``pair_valid`` stuck at 1.
* top: ``gemv_slice.sv:309`` one decoder's busy inverted;
  ``weight_distributor.sv:171`` ``flush_push`` stuck at 0 in the branch for a
  kept beat that ends a segment, which needs a next job whose first segment is
  one header beat; ``chunk_fetch.sv:173`` a constant of the clear branch.

CI
--

CI10 ran ``.ci/run`` on a clean clone of ``6f432b4`` with an empty HOME,
beside SO20: 61 passed and 1 failed in 25.4 minutes. The failure was
revision B's flat timing at -0.5 ps, B1's layout, which CI rebuilt exactly;
B2 followed. CI11 ran on ``0f51187``, the commit of the delivered layouts: 62 passed, 0
failed, in 31.7 minutes beside SO20 and SO21. Its build's final DEFs of all
four levels equal those that SO19 to SO22 signed off, byte for byte.
CI12 ran on ``7d557bf``, with the records and ``make signoff``'s early runs,
alone on the machine: 62 passed, 0 failed, in 26.2 minutes, with the same
four final DEFs. CI13 ran on ``a757390``, after R1 and with CI's package
list trimmed: 62 passed, 0 failed, in 26.2 minutes alone, with the same four
final DEFs.

R1: the padding procedure merged
--------------------------------

Revision B's input padding first came as a copy of the library's
``pad_hold_ends``. The library procedure now takes the start points and the
instance prefix, and the copy is gone. Both revisions rebuilt from it to the
same final DEF, netlist and GDS at every level.

Not done
--------

* Clock latency at SS from ``make report-latency``: slice 393.8 ps (A) and
  433.6 ps (B), top 585.6 ps and 622.3 ps, against the design targets of
  400 and about 500 ps in doc/spec.rst. Revision B's slice tree came out
  deeper than in release 1.1 (377.8 ps); its cause was not traced.

* The mutant survivors above have no new test.
* ``slice_jobs_tb`` is no extra bench of the slice's sign-off, so sign-off's
  mutants do not see it.
* LANES 8 is tested at the slice only, with K = 32 jobs and one job of two
  blocks and two groups.
* No whole ``make signoff`` ran on a clean checkout. The levels were signed
  off one at a time on the build of this record.
