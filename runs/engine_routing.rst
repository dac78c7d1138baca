Engine from placement to a routed layout
========================================

The top was placed, clocked and routed on the routed slice's views (LEF and
SS, TT and FF Liberty, each corner written in a session of its own; the SS
view gives 437 ps of clock insertion). Run E1, repeated end to end from
``make`` as E2 with the same figures.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
   * - placement
     - -21.3
     - -196.6
     - -5.6
     -
     -
   * - clock tree
     - -113.6
     - -6,675.9
     - +10.0
     -
     -
   * - routing
     - -119.1
     - -7,271.8
     - +7.9
     - 0
     - 0
   * - final, extracted
     - -91.4
     - -4,528.7
     - +5.7
     - 0
     - 0

Every failing setup path at SS is a scan path timed at the functional
period::

  Startpoint: scan_lockup_u_slice0_6 (negative level-sensitive latch clocked by clk)
  Endpoint: u_slice0 (rising edge-triggered flip-flop clocked by clk)
     1083.4 data arrival, 992.0 data required (library setup time +110.1), -91.4

The lockup latch opens on the falling edge, so the hop from one slice to the
next is two half cycles, and ASAP7's SI setup arcs have no condition on SE, so
holding ``scan_en`` at 0 does not remove them. The only functional miss is
``u_result_drain.r_tlast/D`` at -8.7 ps. In sessions of one corner each the
top gives SS -91.4 ps setup and +22.3 ps hold, FF +39.4 ps setup and +4.3 ps
hold.

The tree puts the slices' clock pins 437 ps early (latency 211 to 665 ps for
``clk``, 134 to 141 ps for ``reg_clk``). The eight bank clock gates were taken
off the tree and hung on buffers of the register tree after it. Scan has 16
chains of 836 or 837 stages through the top and the four slices, with a DLLx1
lockup latch at each boundary, and chain 16 of 81 ``reg_clk`` flops.

Not run here: sign-off, IR drop. The project's floorplan check stops each
chain at its first lockup latch and so reports the chains as short.
