Revision B
==========

Run B1 laid out revision B (levels ``gemv_slice_revb`` and
``gemv_engine_revb``) from revision A's netlists with the flow of commit
``4ab4b82``, whose only differences from revision A are the outline settings
in ``flow/gemv_slice/revb.tcl`` and ``flow/gemv_engine/revb.tcl``. Every
figure is the flow's own unless a line names another run.

Outline
-------

The slice narrows by 8.832 um to 176.448 um. Revision A's final slice (H5)
is at 62.6%, so revision B's was expected at ``62.6 x 185.28 / 176.448 =
65.7%`` against its limit of 66%; it ended at 65.8%.

The first engine took the full 466.944 um, with gaps of 6.624 um beside the
column. Its detailed route left 4,180 faults, all but 100 of them cuts on
V7, in rows at the slices' centre lines (y = 73 and 233 um) over the east
slices only:

::

    violation type: Cut Spacing   2856
    violation type: Cut Short     1224
    bbox = (293.3540, 73.0750) - (293.3740, 73.0750) on Layer V7

The east slices are placed flush with the die's east edge, so their M7 feed
bars, 0.54 um inside each of their M5 straps, lie at ``W - 0.54 - 4.32 k``
for a die W um wide. The top's M7 straps lie 1.68 um past every multiple of
2.16 um. In revision A (W = 491.52) the bars' phase is 0.66 um and clears
the straps; at W = 466.944 it is 2.00 um and the bars land on them. A die
width of 1.2 um past a multiple of 2.16 um restores revision A's phase, and
465.6 um is the widest such width within 466.944 um. The gaps became 5.952
um, and the routed engine then had no router fault.

Results
-------

=============================  ================  ================
Figure                         Revision A        Revision B
=============================  ================  ================
engine outline (um)            491.52 x 307.2    465.6 x 307.2
slice outline (um)             185.28 x 149.04   176.448 x 149.04
slice utilization, final       62.6%             65.8%
slice hold buffers             934               962
slice WNS / worst hold (ps)    +18.5 / +5.1      +9.7 / +4.2
top WNS / worst hold (ps)      +34.8 / +2.2      +25.1 / +1.5
top hold buffers               1,811             1,423
slice latency at SS, mean      373.5 ps          376.1 ps
router faults, slice and top   0 and 0           0 and 0
=============================  ================  ================

The slice of revision B missed setup by 9.8 ps after the first ECO round, on
a decoder path whose net detoured to 2.2 times its span once the round had
routed 5,159 nets again, and met it (+9.7 ps) after the second round of
threshold swaps on the first round's extracted wires.

Pins, from ``make check-pins`` at both levels:

::

    compare_pins: east edge moves by -25920 units (-25.92 um), 2 supply pins not compared
    PASS compare_pins: 639 signal pins keep edge, layer, position and order
    compare_pins: east edge moves by -8832 units (-8.832 um), 2 supply pins not compared
    PASS compare_pins: 518 signal pins keep edge, layer, position and order

Flat timing (``make check-flat-timing CHECK_REVISION=B``):

::

    PASS flat_timing func SS: WNS 6.3 ps, TNS 0.0 ps, worst hold 19.3 ps
    FAIL flat_timing func FF: WNS 141.0 ps, TNS 0.0 ps, worst hold -9.7 ps
    PASS flat_timing shift SS: WNS 510.9 ps, TNS 0.0 ps, worst hold 19.3 ps
    FAIL flat_timing shift FF: WNS 618.1 ps, TNS 0.0 ps, worst hold -9.7 ps

The FF misses are on the result outputs, from ``u_result_drain.r_tdata``
to ``r_tdata`` against the flat mean, which the slices' registers dominate.
The tree stage put revision B's slices 19 ps after the top's registers at SS
(585.8 against 566.6 ps on placement estimates), where revision A's came 8.5
ps after; the slice pins move to whole nets of the tree, which lie some 30 ps
apart. A refinement that only allowed nets no later than wanted, and put
buffers in front of a slice pin that came early, diverged on the placement
estimates of the long clock wires to the far slices (one slice 86 ps early,
another 257 ps late) and was dropped. The third attempt, run H8
(runs/slice_clock_balance.rst), moves the slices' clock pins in the first ECO
round on the routed wires; flat timing of revision B then passes in all four
sessions (func FF hold +1.2 ps), and the pending rows are gone.

Not run
-------

No sign-off run had been made on revision B's levels at B1. The idle-power
check on the H8 layouts of revision B gives 5.0% of full load; the sign-off
runs are in runs/signoff_4.rst.
