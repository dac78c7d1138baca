Slice clocks balanced on the routed engine
==========================================

Run H8 lays out both engines (``gemv_engine`` on the H5 slice and
``gemv_engine_revb`` on revision B's slice) with the flow of commit
``918f92e``, whose first ECO round moves the slices' clock pins on the routed
wires. The slices' layouts are those of H5 and B1, unchanged. Figures are the
flow's own unless a line names another script.

Cause
-----

Run B1 had left ``make check-flat-timing CHECK_REVISION=B`` 9.7 ps short of
hold at FF, on the result outputs from ``u_result_drain.r_tdata`` to
``r_tdata``. The output budget counts from the mean clock arrival at the
registers, and in the flat design the slices' 77,000 registers outweigh the
top's 13,000, so a slice clocked after the top moves the reference later and
the top's output registers launch early against it.

The tree stage places each slice's clock pin on placement estimates. Read on
the engines routed by the flow of commit ``9948baf`` (6_final, SS, extracted
wires, with a probe script that loaded one corner in the place-and-route tool and read each
slice's pin arrival and the mean latency behind the pin from the slice's
latency file), the estimates had put the top's registers about 30 ps later
than its routed wires do and the slices' pins only about 17 ps later:

==========  ===================  ==================  ==================
Engine      top registers, mean  slices' registers   tree stage's view
            (routed, SS)         (pin + 373.5/376.1)  (estimates)
==========  ===================  ==================  ==================
A           553.0 ps             567.8 to 579.0 ps   583.7 against 592.2
B           535.9 ps             565.7 to 570.9 ps   566.6 against 585.8
==========  ===================  ==================  ==================

So routed, the slices' registers came 15 to 26 ps (A) and 30 to 35 ps (B)
after the top's. A refinement at the tree stage (run B1's second attempt)
had failed on the same estimates; the third attempt moves the decision to
the routed wires.

Fix
---

The first ECO round of the engine (``flow/gemv_engine/eco.tcl``) now reads each
slice on the extracted wires of 5_route before any repair: its registers' mean
is the pin's arrival at SS plus the mean latency behind the pin that the
slice's flow wrote beside its timing view. A slice more than 12 ps (half a
level of the tree) from the top's mean moves its clock pin to the tree net
whose arrival, with the wire delay that the pin already has behind its driver,
puts its registers at the top's mean; each um of new wire counts 0.3 ps, as
at the tree stage. A leaf buffer left without loads is removed. Only the two
clock nets of each move are routed again; the slice's other nets keep their
wires. The ECO's repair then works on the moved clocks.

::

    eco: u_slice1 registers at 579.0 ps, 26.0 ps from the top's 553.0, 1.8 ps behind its driver
    clock: u_slice1 moved to clknet_3_3__f_clk, its registers 373.5 ps behind it, aiming at 551.2 ps
    eco: clkbuf_leaf_3_clk drives nothing now and goes

All four slices moved in both engines, each one level up the tree.

Results
-------

Flat timing (``make check-flat-timing`` of both revisions, commit ``6dd5c71``
reporting each level's clock arrival):

::

    A  PASS flat_timing func SS: WNS 18.5 ps, TNS 0.0 ps, worst hold 15.7 ps
    A  PASS flat_timing func FF: WNS 165.0 ps, TNS 0.0 ps, worst hold 2.0 ps
    A  PASS flat_timing shift SS: WNS 504.4 ps, TNS 0.0 ps, worst hold 15.7 ps
    A  PASS flat_timing shift FF: WNS 615.7 ps, TNS 0.0 ps, worst hold 2.0 ps
    B  PASS flat_timing func SS: WNS 10.2 ps, TNS 0.0 ps, worst hold 19.3 ps
    B  PASS flat_timing func FF: WNS 152.0 ps, TNS 0.0 ps, worst hold 1.2 ps
    B  PASS flat_timing shift SS: WNS 510.9 ps, TNS 0.0 ps, worst hold 19.3 ps
    B  PASS flat_timing shift FF: WNS 618.1 ps, TNS 0.0 ps, worst hold 1.2 ps

Mean clock arrival at the registers in the flat design (func, SS and FF),
from the flat timing's own report:

=======  ======  =======  ========  ========  ========  ========
Engine   Corner  Top      u_slice0  u_slice1  u_slice2  u_slice3
=======  ======  =======  ========  ========  ========  ========
A        SS      556.2    548.5     567.1     565.7     567.5
A        FF      352.4    349.3     361.7     357.5     359.0
B        SS      539.6    556.1     557.4     553.6     552.9
B        FF      340.4    351.3     352.7     353.1     352.0
=======  ======  =======  ========  ========  ========  ========

In the flat design the slices' registers come 5 to 14 ps later than their pin
and the slice's own latency file say: the slice's latency was measured with
the clock pin's transition of its own constraints, and the top's net drives
it with a slower edge. The balance is still within one level of the tree, and
no end misses.

=====================  ==============  ==============  ==============  ==============
Figure                 A before (H7)   A after (H8)    B before (B1)   B after (H8)
=====================  ==============  ==============  ==============  ==============
top WNS, flow (ps)     +34.8           +34.3           +25.1           +25.1
top worst hold (ps)    +2.2            +2.0            +1.5            +1.7
top hold buffers       1,811           1,784           1,423           1,420
flat func SS WNS (ps)  +14.0           +18.5           +6.3            +10.2
flat FF hold (ps)      +2.2            +2.0            -9.7            +1.2
router faults          0               0               0               0
=====================  ==============  ==============  ==============  ==============

Other checks on the H8 engines: ``make check-slvt`` (7.5% SLVT, revision A),
``make check-scan`` (16 slice chains and 17 engine chains flushed) and
``make check-idle-power`` (5.8% of full load, revision A) pass.
