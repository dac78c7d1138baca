First whole sign-off of the engine
==================================

``signoff run`` on a copy of the engine's routed layout of run E2 (see
engine_routing.rst) and the slice views it was built on, with the
configuration pointed at the copy so that the flow could go on beside it. The
run hit our own time limit of 100 minutes while the decks still ran, so it
gave no verdict and drc and levels have no result. Every other check
finished.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - What failed and the fix
   * - structure
     - fail
     - the 64 scan lockup latches were not listed; now listed with their
       reason
   * - electrical
     - fail
     - ``r_tready``, ``reg_req``, ``reg_rst_n`` and ``rst_n`` had no port
       buffer; the flow now buffers every switching port
   * - slack
     - fail
     - setup func SS -10.6 ps to ``u_result_drain.r_tlast``, and the slice's
       clock pin 6.9 ps under the minimum period that its timing view then
       gave (the slice of run S8 missed by 11.9 ps); both closed in the
       closure runs, where the engine's sign-off slack is +24.3 ps
   * - equiv, rtl
     - fail
     - 64 slice ``scan_in`` pins, driven by the stitched chains and tied low
       in the RTL; the configuration now holds them at the RTL's value,
       after which equiv passes
   * - ir
     - fail
     - 3.77% on VDD and 3.62% on VSS at ``u_slice3``'s far corner (476.4,
       75.0) um, against the top's 1.0%, with each slice drawing 75 mW

Passed: lock, size, design, crossings, grid, placement, bench, parasitics,
corners, coverage, macros, power, lvs, routing, exceptions, clocks,
constrained, sdc, gatesim and mutants. An earlier run of coverage and mutants
alone, on the RTL just before the freeze, gave 98.9% of lines (1,413 of
1,429), 98.1% of branches (561 of 572), 29 of 30 mutants and 17 of 20 control
mutants caught. In this run on the frozen RTL the mutants check passed with
one survivor in the general draw and three in control logic, which are open
and need sharper tests: a decoder-busy bit of a slice's control
(``rtl/gemv_slice.sv:308``), the distributor's flush push on a held last beat
(``rtl/weight_distributor.sv:168``), the slice's done pulse under a clear
(``rtl/slice_ctrl.sv:219``) and the fetch's entry request under a clear
(``rtl/chunk_fetch.sv:173``).

The IR result bears out the second review's fifth case: once the slices'
own load is stated, the top's grid is far from its share. The grid is being
redesigned (see the README for its state).
