Integration notes for gemv_engine
=================================

``gemv_engine`` is delivered as a hard macro in two revisions with the same
logic. Revision A is 491.52 x 307.2 um. Revision B is 465.6 x 307.2 um and
leaves a strip along the east edge to the vector unit. The chip places 16
engines. Ports, registers and their protocols are defined in *Interface of
gemv_engine*, and the derivation of the sizes and budgets below is in
*Specification of gemv_engine*.

Views
-----

``make handoff REVISION=A`` collects the views of revision A from its routed
layouts into ``build/handoff/revision_a/``, and ``REVISION=B`` does the same
for revision B in ``build/handoff/revision_b/``. Both folders hold the same
files:

=========================  ==================================================  ==================
File                       Content                                             Corner
=========================  ==================================================  ==================
``gemv_engine.gds``        the whole block with the four slices merged in
``gemv_engine.v``          final netlist of the top, which instantiates
                           ``gemv_slice`` four times
``gemv_slice.v``           final netlist of the slice
``gemv_engine.lef``        abstract of the block: outline, signal pins,
                           supply pins, obstructions on M1 to M9
``gemv_slice.lef``         abstract of the slice, for reading the two
                           netlists or the GDS by level
``gemv_engine_SS.lib``     timing model of the block                           SS, 0.63 V, 100 C
``gemv_engine_TT.lib``     timing model of the block                           TT, 0.7 V, 25 C
``gemv_engine_FF.lib``     timing model of the block                           FF, 0.77 V, 0 C
``gemv_engine.spef``       parasitics of the top's own nets                    every corner
``gemv_slice.spef``        parasitics of one slice, for each of the four       every corner
``gemv_engine.func.sdc``   constraints of the block, functional mode
``gemv_engine.shift.sdc``  constraints of the block, scan shift
``gemv_slice.func.sdc``    constraints of the slice, functional mode
``gemv_slice.shift.sdc``   constraints of the slice, scan shift
``derate.sdc``             derates that the four SDC files read
``MANIFEST.txt``           size and SHA-256 of every file above
=========================  ==================================================  ==================

Both netlists hold every placed cell, the fill and tap cells included, with
the scan chains stitched. The top's netlist instantiates the module of the
slice's netlist, so the two are read together.

The SRAM macros are the kit's fakeram views, which have a typical view only
and no layout. Their cells in the GDS are empty, and the chip must put the
real memories' layouts in their place. Their typical delays are scaled in
``derate.sdc`` by the standard cells' own ratio between corners, and that file
applies the scaling at every corner, TT included. Every timing figure on an
SRAM path, and every Liberty arc that contains one, is therefore an estimate.

The ASAP7 kit has one RC rule set, so each level has one SPEF, which serves
every corner. The extractor writes the time of the run into the SPEF's
``*DATE`` field, and the collecting step empties that field, so every file of
the folder is the same byte for byte when ``make handoff`` is run again on the
same layouts. ``MANIFEST.txt`` lets the chip team check that.

The timing models are written one corner a session, from the routed block
and its SPEF, with each slice timed by its own model of the same corner.
Their constraints are the functional ones without the driving cells and
without the case analysis on ``scan_en``, so the models also carry the arcs
that shift uses (``scan_en``, ``scan_in`` and ``scan_out``). Note the
following when reading them:

* The insertion delay of each clock is in the model, as the minimum and
  maximum clock tree paths of ``clk`` and ``reg_clk``.
* The setup and hold checks and the minimum period already contain the
  block's own derates from ``derate.sdc``. The clock-to-output and clock tree
  delays do not, so the chip's own derate applies to those alone.
* The lockup latches between the scan chain segments are left out. They only
  pass scan data at 10 ns, and timed at the functional period they would set
  the minimum period of ``clk``.

The SDC files read ``derate.sdc`` from their own folder. They also read the
sign-off command's helper ``/opt/signoff/sdc.tcl``, whose ``at_mean_arrival``
counts each port budget from the mean clock arrival at the port registers. A
chip flow without that installation must put its own latency reference in
those lines.

Pins
----

=====  =============================================  =====  ======================
Edge   Pins                                           Layer  Position
=====  =============================================  =====  ======================
west   ``w_*`` weight input (263)                     M6     y = 120.0 to 187.1 um
east   ``a_*`` activation load (130)                  M6     y = 137.0 to 170.1 um
south  ``r_*`` result drain (131)                     M7     x = 198.7 to 265.2 um
north  ``reg_*``, ``idle``, clocks, resets, scan      M7     x = 202.8 to 261.1 um
       (115)
=====  =============================================  =====  ======================

The west and east pins are centred on the channel between the slices, and
the north and south pins lie within x = 197 to 267 um, inside the column of
both revisions. North, south and west pins are at the same place, layer and
order in both revisions. The east pins are in the same order, on the same
layer and at the same heights, on the east edge of each revision. The block
uses every layer up to M9, so no chip wiring may cross it.

Clocks and budgets
------------------

``clk`` runs at 1.4 GHz (714 ps) and ``reg_clk`` at 200 MHz, asynchronous to
it. In scan shift both run at 100 MHz. The budgets below are the time that
the chip may use outside the block, counted from the mean clock arrival at
the block's port registers. The block's clock insertion delay is in its
Liberty model. Measured on the routed layouts of release 1.3
(runs/release_3.rst) by ``make report-latency``, one corner a session on
their extracted wires and with no driving cell on the pin, the mean clock
arrival at the top's registers after the ``clk`` pin is:

========  ==========  ==========  ==========  ====================
Revision  SS          TT          FF          skew by corner
========  ==========  ==========  ==========  ====================
A         586 ps      450 ps      375 ps      30 to 45 ps
B         622 ps      483 ps      405 ps      35 to 45 ps
========  ==========  ==========  ==========  ====================

The slices' registers are clocked with them: in the flat design their means
lie 7 ps before to 3 ps after the top's at SS in revision A, and 13 to 3 ps
before it in revision B (``make check-flat-timing``, which writes each
level's arrival; its constraints keep the driving cell on ``clk``, which adds
about 16 ps to every figure there). A slice's own registers lie 393.8 ps (A)
and 433.6 ps (B) after its ``clk`` pin at SS. The clock enters on the north edge in both revisions.

=====================================  ===========================  ===================
Ports                                  Clock                        Outside the block
=====================================  ===========================  ===================
``w_*`` (west)                         ``clk``                      320 ps, in and out
``a_*`` (east)                         ``clk``                      285 ps, in and out
``r_*`` (south)                        ``clk``                      355 ps, in and out
``reg_*`` (north)                      ``reg_clk``                  45% of the period
``idle`` (north)                       ``clk``                      50% of the period
``scan_in``, ``scan_out`` functional   ``clk`` (chain 16:           50% of the period
                                       ``reg_clk``)
``scan_in``, ``scan_out`` in shift     both                         4 ns of 10 ns
=====================================  ===========================  ===================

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
``scan_out[16:0]``, enabled by ``scan_en``. Chain k of chains 0 to 15 holds
828 or 829 ``clk`` flops of the top and then passes through chain k of each
slice (1,202 or 1,203 flops) from ``u_slice0`` to ``u_slice3``, with a lockup
latch before each slice. A core chain is thus about 5,640 flops long, and a
full load takes about 56.4 us at 100 MHz. Chain 16 holds the 81
``reg_clk`` flops. The chain order is the one in the delivered netlists.

Supply
------

The block's supply pins are its VDD and VSS straps on M9, 1.6 um wide with
each net repeating every 10.8 um, over an M8 grid that feeds the slices' M5
straps. The LEF also shows the ends of the rails and of the M6 and M8 straps
on the west edge as supply pin shapes. The chip connects to the M9 straps.

The static IR drop inside the block is held to 3% of the supply, shared as
1.0% in the top's grid and 2.0% within a slice, because the drops of the two
levels add. The drop in the chip's grid above the M9 pins is outside this
share.

The plan put the full load at about 150 mW at TT (0.7 V), 72 mW of it in the
28 SRAM macros at 3 mW a 256x128 and 1.5 mW a 256x32. Sign-off measured
345.3 mW at TT on the workload, 326.1 mW of it in the slices and their SRAMs
(runs/engine_signoff_2.rst, on an earlier layout), which is about 490 mA at
0.7 V. The chip's grid should be sized for the measured figure.

Idle output
-----------

``idle`` is high when no job is running and the top column has no work
(*Interface of gemv_engine*, Idle and wake-up). It is synchronous to ``clk``
and low during reset. The engine gates its own slices, so it meets its idle
power limit with ``clk`` running. A chip that stops ``clk`` while ``idle`` is
high must start it again before it offers a weight beat or an activation
word, and a register access also waits for it. A weight beat offered to an
idle engine with ``clk`` running is accepted within 4 cycles.

Revision B
----------

Revision B gives the vector unit to the east the strip from x = 465.6 to
491.52 um of revision A's footprint over the full height of 307.2 um, 25.92
um wide, which covers the 24.576 um (5% of revision A's width) that the
vector unit asks for. The last 1.344 um are left unused because the top's
M7 straps and the east slices' feed bars clear each other only at this width
(doc/spec.rst). The column stays 100.8 um wide. Each slice is 176.448 um
wide, 8.832 um narrower than in revision A, and the gaps beside the column
close from 10.08 to 5.952 um. Both revisions are delivered until the strip
is approved, and ``make check-pins`` compares their pins for drift.

Status of the figures
---------------------

Both levels of both revisions of release 1.3 have been placed, routed and
streamed to GDS, and the views of both revisions are built from those
layouts by ``make handoff``. Each level was signed off by the project's
sign-off command in runs SO19 to SO22 (runs/release_3.rst). The figures
above stand as follows.

=============================================  ===============================
Figure                                         Status
=============================================  ===============================
outline and pins of both revisions             from the routed layouts; the
                                               pins of the two revisions
                                               compared by ``make check-pins``
timing of SRAM paths                           estimate at every stage, since
                                               the SRAM views are typical only
slice power and IR drop                        measured by sign-off on the
                                               workload: 73.3 mW, 0.72%
                                               (revision A, run SO19)
block power and top IR drop                    measured by sign-off on the
                                               workload: 345.9 mW, 0.63%
                                               (revision A, run SO20)
clock insertion delay                          measured on the routed
                                               layouts of both revisions
                                               (``make report-latency``)
scan chain length                              from the stitched layouts
=============================================  ===============================
