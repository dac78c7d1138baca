RTL freeze
==========

The RTL is frozen at commit ``1e60ef1`` (the MAC array's pair sums in one
packed register). From here an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

At that commit the engine's bench passes all eleven runs, with 63.90 weights a
cycle on the workload, 63.70 on uneven segment sets and 63.89 on one-round
segments, and sign-off's coverage and mutant checks pass on the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - gemv_slice
     - gemv_engine (top only)
   * - Synthesized cells
     - 60,344 (SLVT 9.7%, LVT 13.4%)
     - 25,516 (SLVT 1.6%)
   * - Registers
     - 19,243
     - 13,336
   * - Outline
     - 185.28 x 149.04 um (27,614 um2, core 27,513 um2)
     - 491.52 x 307.2 um
   * - Utilization at the floorplan
     - 60.0% (cells, taps and macros over the core)
     -
   * - Utilization in the final layout
     - 64.3% (72,947 cells with about 6,000 hold buffers, 4,067 taps)
     -

The last RTL changes before the freeze came from runs: the stream input's
second header register from the uneven run's throughput (62.65 to 63.70
weights a cycle), and the MAC array's packed pair sums from sign-off's RTL
comparison of the slice (416 registers without a partner).
