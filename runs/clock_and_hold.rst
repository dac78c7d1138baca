Clock trees and hold padding
============================

Runs H1 to H5 (slice) and H6 to H7 (top), on the RTL of ``1e60ef1`` and the
flow from commit ``c0cbc57`` on. Each stage was read before the next run was
set up. Figures are the flow's own unless a line says sign-off or flat timing.

Where the hold buffers were
---------------------------

The routed slice of commit ``53434e7`` held 6,091 hold buffers (8.3% of its
72,947 cells) and the top 5,335 (13.3% of 40,059). Tracing each slice buffer
to the pin it serves and back to where its path starts showed that most of
them were not on the input ports:

=========================================  ======  ======
Hold buffers of the slice                  H1      H5
=========================================  ======  ======
ending at the SI of a scan flop            3,536   about 260
starting at an input port                  973     466
all                                        5,711   933
=========================================  ======  ======

H1 already had the input minimum of 20 ps; the commit before it had 6,091.
In H5, 229 of the port buffers sit on ``tile_data`` and 95 on ``strm_data``.

Three causes stood behind them.

* Scan order. The chains were stitched by location alone, so neighbours in a
  chain were often clocked by far branches of the tree, and each shift path
  from a QN to the next SI, a few um long, needed buffers for the skew.
* Port registers clocked late. The tree builder delays every branch to its
  deepest one. The stream and tile data registers sit behind 21 gates of
  their own beside the pins, and were clocked 78 ps after the mean at SS (45
  ps at FF), while the port budgets count from the mean:

  ::

      input external delay     20.0  362.3 v   (mean, with early derate)
      u_input.g_slot[2].word[5]/CLK  420.6 ^   (capture, late derate)

* Padding before extraction. Hold was repaired with a margin of 10 ps on
  placement and global-route wires. On the extracted wires of the routed
  slice, many ends then held with 45 ps (FF) and 112 ps (SS) to spare behind
  four buffers, for example ``tile_data[40]`` into ``u_tile.beat_data[40]``.

Fixes
-----

* The slice's inputs now have a minimum delay of 20 ps, the clock-to-output
  of the top's fastest register at FF with its early derate, less 5 ps for the
  top's registers clocked ahead of the slice's mean (doc/spec.rst, Clock
  trees). The minimum of 0 had made every input pay the whole early/late
  spread of the tree.
* The root clock gate stands beside the clock pin, and the tree uses BUFx12,
  BUFx16f and BUFx24 in clusters of up to 40 sinks within 60 um.
* After the tree is built, each port-strip gate moves up the tree to the net
  whose arrival puts its registers 20 ps ahead of the mean, inside sign-off's
  30 ps for registers on port paths.
* Scan chains take the flops of one clock branch in a row: those behind one
  clock gate, or on one net within a 20 um tile.
* The ECO on the routed slice's extracted wires takes off every hold buffer
  that all the ends it serves can spare at SS and at FF with 5 ps kept, then
  mends any end that misses. In H5 this took 2,129 of 3,062 buffers off.
* At the top, the slices' clock pins move up the tree until the slices'
  registers, at their pin arrival plus the latency that the slice's flow
  measured behind the pin, are clocked with the top's own registers.

A custom tree was tried on the placed slice before the builder's options:
leaf buffers over the 1,528 clock gates and group buffers, with quad-tree
levels above them and repeaters from the root gate to the centre. Its mean
latency at SS stayed at 406 to 426 ps on placement estimates, against 420 ps
from the builder with the options above, because the wire from the pin at the
east edge to the slice's far corner sets the floor (about 200 ps at SS before
any fan-out). The builder was kept. A hand-built slice branch at the top,
down the column to the four clock pins, reached the pins about 300 ps after
the port on placement estimates and would have needed 13 buffers in front of
the top's own tree; moving the builder's slice pins up its tree served
instead.

Runs
----

=====  ===========================================  ======  =====  ======  =====  ============
Run    Change                                       WNS     Hold   Hold    Util.  SS latency
                                                    (ps)    (ps)   bufs.          mean (ps)
=====  ===========================================  ======  =====  ======  =====  ============
M1S    before (commit ``53434e7``)                  +2.3    +7.1   6,091   64.3%  437.5
H1     input minimum 20 ps, tree options, root      +5.5    +10.1  5,711   64.0%
       gate beside the pin
H2     scan order by clock branch, port gates to    +7.1    +9.3   2,821   63.1%  384.4
       the mean
H3     hold margins 5 ps (tree) and 2 ps (global    -6.5    +9.0   3,266   63.5%
       route): more misses after routing, dropped
H4     margins back to 10 ps, port registers 20 ps  +12.2   +10.6  3,062   63.2%
       ahead of the mean
H5     excess hold buffers taken off in the ECO     +18.5   +0.3   933     62.6%  373.5
=====  ===========================================  ======  =====  ======  =====  ============

The top, on the H5 slice:

=====  ===========================================  ======  =====  ======  ============
Run    Change                                       WNS     Hold   Hold    SS latency
                                                    (ps)    (ps)   bufs.   mean (ps)
=====  ===========================================  ======  =====  ======  ============
M1E    before (commit ``53434e7``)                  +1.2    +9.0   5,335   579.2
H6     hand-built slice branch, stopped at the      -       -      -       -
       tree (pins 300 ps after the port)
H7     slice pins moved up the tree; extra output   +18.8   +1.5   1,634   566.3
       hold taken out
=====  ===========================================  ======  =====  ======  ============

In H7 the tree stage put the slices' registers at 601.3 ps and the top's at
598.4 ps (placement estimates, SS). ``make check-flat-timing`` on H5 and H7
passes all four sessions, where FT1 had missed func SS by 7.3 ps:

::

    PASS flat_timing func SS: WNS 0.0 ps, TNS 0.0 ps, worst hold 21.2 ps
    PASS flat_timing func FF: WNS 148.5 ps, TNS 0.0 ps, worst hold 0.3 ps
    PASS flat_timing shift SS: WNS 504.9 ps, TNS 0.0 ps, worst hold 21.2 ps
    PASS flat_timing shift FF: WNS 616.8 ps, TNS 0.0 ps, worst hold 0.3 ps

Latency and skew of the registers' clock pins on the routed H5 slice and H7
top, one corner a session on their extracted wires (the top's registers only):

=========  ======  ========  =====  ======  ======
Level      Corner  Earliest  Mean   Latest  Skew
=========  ======  ========  =====  ======  ======
slice      SS      351.5     373.5  398.9   47.5
slice      TT      265.8     284.8  307.7   41.9
slice      FF      217.3     234.4  256.5   39.2
top        SS      556.6     566.3  598.7   42.1
top        TT      423.7     433.7  460.8   37.1
top        FF      349.3     359.2  383.7   34.4
=========  ======  ========  =====  ======  ======

Afterwards
----------

The worst hold of H5 was +0.3 ps in the flow's own timing, and sign-off read
the same end at -0.13 ps (a shift path from a QN to an SI, func FF). The
second ECO round (commit ``3565a83``) pads each end that holds by less than
1 ps with one buffer: on H5 that was this end alone, and the slice's worst
hold became +5.1 ps with 934 hold buffers. The top's figures of H7 stayed.
The slice's mean latency of 373.5 ps at SS is above the floor of about 300
ps that the distance allows; the builder's levels of fan-out take the rest.
