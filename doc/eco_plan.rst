Plan of the late change
=======================

This plan is release 1.2's (tag ``v1.2``). From release 1.3 register 9 is
part of the RTL and every level is laid out anew, so eco.mk, eco_checks.mk,
eco/ and the change stages in flow/gemv_engine run at that tag only.

Register 9, STREAM_WAIT (doc/interface.rst), was asked for after release 1.1
was signed off. We make it as an ECO on the routed tops of release 1.1, so that
the slices, the outline, the pins and every placed cell of the top stay as
they were signed off. The frozen RTL, model and testbench are not edited. The
change lives as patches in eco/, which make applies to a copy in
build/eco/src, and eco/design.json names the patched files.

Method
------

* The patched top is synthesized with the release's synthesis script and
  settings (``make eco-synth``). Revision B takes the same netlist, as its top
  takes revision A's.
* flow/lib/eco_patch.py compares that netlist with the routed top's. Both are
  simulated on the same random values at every register, port and macro pin,
  and every register input or clock-gate enable whose values differ, or whose
  cone now reads a new register, is an end of the change. The cones of those
  ends are copied from the new netlist and stop at every net that the routed
  top already has. Routed gates that then drive nothing stay where they
  are, since no start cell may move or go.
  Registers are matched by name without synthesis's type suffix, and the
  inferred clock gates by the registers that they clock, since synthesis
  numbers them in order.
* flow/gemv_engine/eco_change.tcl builds the patch into the routed database.
  New flops come in as scan flops and every new clock gate takes the scan
  enable. The new cells start at the centre of their nets and are legalized
  into free sites with every start cell locked. The flop that samples
  ``w_tvalid`` stands beside that port's buffer. New clock pins go on the
  nearest leaf of the register tree that has room. The new flops join the
  scan chain whose top flop is nearest them. Only the touched nets are
  routed again.
* flow/gemv_engine/eco_repair.tcl repairs setup and hold on the extracted
  wires with every start cell dont_touch, and eco_final.tcl fills and writes
  the final views, as the release's final stage does.

Targets
-------

The counts come from the patch (38 new registers, 4 clock gates and about
230 new gates in both revisions) and from trial runs of both stages, which
added up to 307 cells and routed up to 1,300 nets again in revision A. Each is a
``[[goal]]`` of signoff/gemv_engine_eco.toml and
signoff/gemv_engine_revb_eco.toml.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Reason
   * - cells_added
     - at most 400
     - the patch, the repairs' buffers and a margin for revision B
   * - cells_moved
     - 0
     - no start cell moves
   * - cells_removed
     - 0
     - the old multiplexer's gates stay, without loads (108 in A, 121 in B,
       whose routed netlist buffers it differently)
   * - nets_rerouted
     - at most 1,500
     - the patch's nets and the neighbours that the router moves

Frozen items
------------

Each ECO level's ``[frozen]`` table starts at its release top's DEF and keeps
pins, pin order, outline and placement, with no exception. The clock tree,
the netlist and the logic are not kept, because the tree gains the new
registers and clock gates as sinks and the function changes. The base layers are not kept, because new cells
take free sites and new wires run on every layer.
