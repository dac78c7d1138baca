Integration notes for gemv_engine
=================================

``gemv_engine`` is delivered as a hard macro in two revisions with the same
logic. Revision A is 491.52 x 307.2 um. Revision B is 466.94 x 307.2 um and leaves a
strip along the east edge to the vector unit. The chip places 16 engines.
Ports, registers and their protocols are defined in *Interface of
gemv_engine*, and the derivation of the sizes and budgets below is in
*Specification of gemv_engine*.

Views
-----

Each revision is delivered with the following views, built from the same
checkout and signed off together.

==================  ==========================================================
View                Content
==================  ==========================================================
GDS                 the whole block, slices and SRAM macros included
LEF                 outline, signal pins, supply pins on M9, obstructions on
                    M1 to M9
Liberty             timing model at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and
                    FF (0.77 V, 0 C)
netlist             final Verilog netlist with the scan chains stitched
SPEF                parasitics at maximum RC (SS) and minimum RC (FF)
SDC                 modes ``func`` and ``shift`` with the budgets below
==================  ==========================================================

The SRAM macros have typical views only. Their delays at SS and FF are
scaled by the standard cells' own ratio between corners, so every timing
figure on an SRAM path, and the Liberty arcs that contain one, are
estimates.

Pins
----

=====  =============================================  =====  ===============
Edge   Pins                                           Layer  Position
=====  =============================================  =====  ===============
west   ``w_*`` weight input (263)                     M6     around y = 145
east   ``a_*`` activation load (130)                  M6     around y = 145
south  ``r_*`` result drain (131)                     M7     x = 197 to 267
north  ``reg_*``, ``idle``, clocks, resets, scan      M7     x = 197 to 267
=====  =============================================  =====  ===============

North, south and west pins are at the same place, layer and order in both
revisions. The east pins are in the same order, on the same layer and at the
same heights, on the east edge of each revision. The block uses every layer
up to M9, so no chip wiring may cross it.

Clocks and budgets
------------------

``clk`` runs at 1.4 GHz (714 ps) and ``reg_clk`` at 200 MHz, asynchronous to
it. In scan shift both run at 100 MHz. The budgets below are the time that
the chip may use outside the block, counted from the mean clock arrival at
the block's port registers. The block's clock insertion delay is in its
Liberty model.

==================================  ===========  ========================
Ports                               Clock        Outside the block
==================================  ===========  ========================
``w_*`` (west)                      ``clk``      320 ps, in and out
``a_*`` (east)                      ``clk``      285 ps, in and out
``r_*`` (south)                     ``clk``      355 ps, in and out
``reg_*`` (north)                   ``reg_clk``  45% of the period
``idle`` (north)                    ``clk``      50% of the period
``scan_in``, ``scan_out`` in shift  both         4 ns of 10 ns
==================================  ===========  ========================

The budgets assume that each input is driven by ``BUFx2_ASAP7_75t_R`` and
that each output sees 4 fF, or 8 fF on the result drain.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are
asynchronous and active low, and either may be asserted alone at any time.
They are synchronized inside the block, and every flop is reset
synchronously, so each reset needs its clock running. We require each reset
to stay low for at least 4 cycles of its own clock. While the core is in
reset, and until every slice has left it, ``w_tready``, ``a_ready``,
``r_tvalid`` and ``idle`` are low. A register request made during a core
reset waits and completes afterwards.

Scan
----

The block is full scan with 17 chains on ``scan_in[16:0]`` and
``scan_out[16:0]``, enabled by ``scan_en``. Chains 0 to 15 hold the ``clk``
flops and pass through all four slices, and chain 16 holds the ``reg_clk``
flops. Both clocks shift at 100 MHz. A core chain is about 3,900 flops long,
so a full load takes about 39 us. The chain order is the one in the
delivered netlist.

Supply
------

The block's supply pins are its VDD and VSS straps on M9, over an M8 grid
that feeds the slices' M5 straps. The static IR drop inside the block is
held to 3% of the supply, shared as 1.0% in the top's grid and 2.0% within a
slice, because the drops of the two levels add. The drop in the chip's grid
above the M9 pins is outside this share. At full load the block draws about
150 mW at TT (0.7 V), about 215 mA, of which 72 mW is in its 28 SRAM macros.

Idle output
-----------

``idle`` is high when no job is running, no weight beat is held, no tile is
being broadcast and the result drain is empty. It is synchronous to ``clk``
and low during reset. The engine gates its own slices, so it meets its idle
power limit with ``clk`` running. A chip that stops ``clk`` while ``idle`` is
high must start it again before it offers a weight beat or an activation
word, and a register access also waits for it. A weight beat offered to an
idle engine with ``clk`` running is accepted within 4 cycles.

Revision B
----------

Revision B gives the vector unit to the east a strip 24.58 um wide (5% of
the block's width) over the full height of 307.2 um, at x = 466.94 to
491.52 um of revision A's footprint. Each slice is 8.81 um narrower, at 63.0%
utilization at the floorplan against a limit of 66%. Both revisions are
delivered until the strip is approved, and a script compares their pins for
drift. Revision B has not been laid out yet.

Status of the figures
---------------------

Both levels of revision A have been placed, routed and streamed to GDS. The
figures below say where each stands.

=============================================  ===============================
Figure                                         Status
=============================================  ===============================
outline and pins of revision A                 from the routed layouts
outline of revision B                          re-derived, not laid out
timing of SRAM paths                           estimate at every stage, since
                                               the SRAM views are typical only
slice power and IR drop                        measured by sign-off on the
                                               workload: 74.7 mW, 0.62%
top IR drop                                    measured: 3.77% against 1.0%,
                                               open
scan chain length                              from the stitched layouts: 16
                                               chains of 1,194 flops a slice
pin comparison of the two revisions            not yet run
=============================================  ===============================
