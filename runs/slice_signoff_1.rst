First whole sign-off of the slice
=================================

``signoff run signoff/gemv_slice.toml`` on the routed slice of run S8 (see
slice_routing.rst), with the RTL as it stood before the stream input's header
registers. It took 80 minutes on 4 threads while the flow ran beside it.
Verdict: SIGNOFF FAIL, 17 checks passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - What failed and why
   * - bench, coverage, mutants, gatesim
     - open, error
     - the uneven run missed the throughput goal (62.65 weights a cycle), and
       coverage, mutants and gatesim need every run to pass; fixed since by
       the stream input's second header register (63.70)
   * - rtl
     - fail
     - 416 pair-sum registers of the MAC array had no partner
       (``u_mac.pair_q[414]`` in the RTL against ``u_mac.pair_q[0][0][0]`` in
       the netlist); the register is now one packed vector
   * - structure
     - fail
     - 18 unread inputs, the upper bits of ``job_code_count`` that no valid
       table can set
   * - slack
     - fail
     - setup func SS -11.7 ps, ``job_code_count[32]`` to
       ``u_ctrl.code_count[32]``, 99 of 39,937 endpoints
   * - electrical
     - fail
     - ``res_ready``, ``strm_valid`` and ``tile_valid`` meet logic with no
       buffer at the port
   * - routing
     - fail
     - 3 Lef58EolKeepOut and 1 Lef58SpacingEndOfLine markers on M2 at
       (92.29, 71.36) um, nets ``_031654_`` and ``_033677_``
   * - drc
     - fail
     - one V0.M1.AUX.3 marker at (131.84, 108.94) um
   * - record
     - error
     - runs/signoff.csv had no row for the slice yet

Passed: lock, design, size (59,785 cells against 140,000 planned), equiv,
crossings, macros, placement, grid, lvs (metal and vias traced to the cells'
pins; ASAP7 has no LVS deck), parasitics, corners, power, ir, clocks, sdc,
constrained and exceptions.

Figures of this run: 74.7 mW on the workload at the typical corner (29.4 mW
in the SRAMs, 11.1 mW of clock), IR drop 0.62% (4.3 mV) against the slice's
2.0%, clock latency 423 ps at SS with 40 ps of skew and 34 ps of clock slew,
hold +10.1 ps at FF, utilization 64.6% and 73,333 placed cells. The top's
sign-off now takes 75 mW as each slice's load on its grid, in place of the
30 mW estimate of the plan.
