First synthesis and placement of both levels
============================================

This run took the whole RTL of both levels through synthesis, the floorplan
with the scan flop swap, and timing-driven placement at SS (714 ps, 21 ps
uncertainty, 5% OCV, the placer's parasitic estimate with the clock on M5).
It decided LANES and the outlines.

Cell counts
-----------

The slice came to 61,350 cells at LANES = 16 (19,009 registers), against the
plan's 70,000, and the top to 23,385 against 25,000. LANES = 8 would give
about 35,000 a slice, further from the estimate, so LANES stays 16. The
slice's outline was re-derived from these cells: 16,560 um2 of cells, taps
and SRAMs over a 27,600 um2 core, 185.28 x 149.04 um at 60.1%. The engine's
die follows at 491.52 x 307.2 um (1.6 to 1), with a 9.12 um channel between
the north and south slices, a 10.08 um gap to the column and a 100.8 um
column.

Timing after placement
----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - gemv_slice
     - +12.0
     - 0
     - ``u_mac.in_weights[47]`` to ``u_mac.pair_q[3][5][12]``, the MAC's product stage
   * - gemv_engine
     - +36.7
     - 0
     - ``u_weight_distributor.stream_cause[2]`` to ``u_reg_file.cause[0]``

Before setup repair the slice's worst path was the root clock gate's enable
(``u_ctrl.root_enable``, -101.7 ps), which repair closed. An earlier RTL of
the top missed by 26.4 ps on ``w_tvalid`` to the distributor's ready flop:
320 ps outside, about 200 um of wire from the west pins, then 8 gates. The
distributor was reworked before this run and now meets it by 35 ps.

What was not checked
--------------------

Scan chains were swapped but not stitched, no clock tree was built, and the
engine's result drain settled at y = 78 to 136 um rather than at the south
end of the column, since no placement regions were set. The slice's
utilization rose to 61.1% after placement repair, against the 60% that the
outline was sized for.
