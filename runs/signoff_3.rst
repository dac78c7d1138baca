Sign-off of revision A after the clock and hold rework
======================================================

Run SO6 is the whole sign-off of ``gemv_slice`` on the layout of commit
``3565a83`` (runs H5 and the second ECO round), started at 23:00 with
``signoff run signoff/gemv_slice.toml -j 4``. Run SO7 is the whole sign-off of
``gemv_engine`` on the top built on that slice, with ``--record``.

Slice (SO6)
-----------

A first whole run on the H5 layout, stopped after its timing checks, had
found four hold misses: one shift path from a QN to an SI at func FF (-0.13
ps, where the flow read +0.3 ps), and 58 to 323 ends in shift mode from
``strm_data`` and ``tile_data`` into the port registers (up to -12 ps). The
second ECO round now pads any end that holds by less than 1 ps, and the
shift constraints give the functional inputs the same 20 ps minimum as
functional mode. SO6 ran on the result:

::

    PASS  slack        36 of 36 items passed, 1542 s
    PASS  clocks       10 of 10 items passed, 3899 s
    PASS  drc          3 of 3 items passed, 4291 s
    PASS  mutants      2 of 2 items passed, 4611 s
    FAIL  record       18 of 20 items passed, 0 s
            fail cell_area_um2: 12186, recorded as 12662 (within 253)
            fail setup_slack_ns: 0.021251, recorded as 0.002401 (within 0.0143)
    SIGNOFF FAIL gemv_slice (not signed off): 28 passed; failed: record

Every check but record passed. Record failed because the rework moved two
main figures beyond their 2% from ``runs/signoff.csv``: cell area fell by
3.8% and setup slack rose from 2.4 to 21.3 ps. The figures were then renewed
by ``--only placement,slack --record`` (SO6R) and committed; a whole run after
that was not made.

========================  ================  ================
Figure                    SO6               Before (SO2)
========================  ================  ================
setup slack               +21.3 ps          +2.4 ps
hold slack                +2.4 ps           +9.1 ps
cell area                 12,186 um2        12,662 um2
utilization               62.6%             64.3%
power on the workload     73.7 mW           74.1 mW
static IR drop            0.59%             0.52%
clock latency             365 ps
clock skew, port skew     47 ps, 20 ps
mutants caught            28 of 30 (93.3%)  25 of 30 (83.3%)
control mutants           90%
lines, branches covered   99.8%, 99.1%
DRC markers               0                 2 (V0.M1.AUX.3)
========================  ================  ================

The slice's draw of mutants caught 28 of 30, among them the SRAM write that
lands on a word already read, which the SRAM models now expose. The two
mutants that hold the root clock gate open die in the project's own bench
runs with ``tb/root_gate_check.sv`` (tb/README.rst), which sign-off's bench
does not include, since it reaches inside the slices.

Top (SO7)
---------

See the README for its outcome; its levels check reads SO6, whose verdict is
FAIL on the record alone.
