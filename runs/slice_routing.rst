Slice from placement to a routed layout
=======================================

Eight runs took ``gemv_slice`` from placement through scan stitching, the
clock tree, routing and extraction (S1 to S8, 8 threads, SS for setup and SS
with FF for hold repair). Figures are the flow's own, in ps: placement
estimates up to routing, extracted parasitics at the final stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Change
   * - S1
     - clock tree
     - -44.0
     - -540.8
     - 469 ends left
     -
     -
     - stock tree of RVT buffers
   * - S2
     - clock tree
     - -90.8
     - -5,417.8
     - +1.2
     -
     -
     - chains stitched, SRAM clocks off the tree, RVT BUFx12 tree
   * - S3
     - clock tree
     - +0.2
     - 0
     - +6.4
     -
     -
     - ICGx*DC cells barred, LVT BUFx12 tree
   * - S4
     - routed, fill failed
     - -23.5 (global route)
     - -579.2
     - -0.7
     - 1 edge
     - 0
     - routing added
   * - S5
     - final
     - -73.9
     - -484.6
     - +9.5
     - 2 edges
     - 0
     - input slot region, a buffer per SRAM clock, fillers of every flavour
   * - S6
     - stopped in detailed route
     - -221.6 (global route)
     - -10,071
     - +10.4
     - 1 edge
     -
     - a second repair round at global route; not kept
   * - S7
     - final
     - -11.9
     - -55.1
     - +9.9
     - 0
     - 3
     - chunk tables moved to the far edge
   * - S8
     - final, GDS, views
     - -11.9
     - -55.1
     - +9.9
     - 0
     - 3
     - the same scripts end to end from ``make``

Clock gates at the stream input
-------------------------------

S1 and S2 failed on the clock-gating checks of the stream input's slot gates,
whose enable comes from ``strm_valid`` in the same cycle::

  strm_valid -> u_input.g_slot[3].u_slot_gate.u_icg/ENA  library setup time -110.9  slack -90.8

The DC variants of the gate have 111 ps of enable setup against 58 ps for
ICGx2 to ICGx5, so they were barred, and the tree was rebuilt of LVT BUFx12
(latency 427 to 458 ps, S3). S5 kept the slot gates and their 520 flops in a
region beside the ``strm_`` pins. The lasting fix is in the RTL: register the
half beat on the ungated clock before the push, at one cycle of the 4-cycle
wake-up budget.

The chunk bus detour
--------------------

S5 and S6 lost 150 to 220 ps at global route on the fetch's 256-bit chunk bus
to the 16 decoders::

  u_fetch.chunk_bits[28] -> g_lane[6].u_decoder.store[28]: load_slew12062 452.5 ps
  (BUFx2 driving 64.8 fF on a detour)

The chunk tables stood in a column east of the fetch, and the bus squeezed
through the 63 um between them. A second repair round (S6) only added 1,169
hold buffers. In S7 the chunk tables moved to the far edge (MY, pins facing
the logic), the fetch strip has no macro to its east, and the extracted WNS
went from -73.9 to -11.9 ps with no overflow.

What is open
------------

* Three router violations remain at one cell (``_083985_``, an OA331x1 whose
  B2 and B3 share a net beside A1); a second start from another seed ends the
  same way. They need an ECO on the routed database.
* About 6,000 hold buffers, most on input ports (minimum input delay 0 at the
  mean clock arrival, 5% OCV on a 450 ps tree), cost setup on port paths.
* The kit's LEF has no antenna rules, so no antenna repair was done.
