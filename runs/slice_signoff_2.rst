Sign-off of the slice on the closed layout
==========================================

``signoff run signoff/gemv_slice.toml --record`` on the slice of the closure
runs: the frozen RTL, the functional-mode scan exceptions, port buffers and
the ECO stage (flow of commit ``0e475a3``). It took 83 minutes on 4 threads.
Verdict: SIGNOFF FAIL, 25 checks passed, drc and mutants failed, and the
run wrote the first row of runs/signoff.csv.

Against the first run (slice_signoff_1.rst) every earlier miss but one is
closed: structure (the unread count and row bits are listed with their
reason), rtl (the MAC array's packed pair sums), slack, electrical (port
buffers) and routing (no router marker) now pass, and bench, coverage and
gatesim pass with the uneven run at rate.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - setup slack, worst mode and corner
     - -11.7 ps
     - +2.4 ps
   * - hold slack
     - +10.1 ps
     - +9.1 ps
   * - router markers
     - 4
     - 0
   * - DRC deck markers beyond a stock block's
     - 1
     - 2
   * - power on the workload (TT)
     - 74.7 mW
     - 74.1 mW (29.5 mW in SRAMs, 10.8 mW clock)
   * - IR drop
     - 0.62%
     - 0.52%
   * - clock latency, skew, slew
     - 423 ps, 40 ps, 34 ps
     - 407 ps, 47 ps, 31 ps
   * - utilization, placed cells
     - 64.6%, 73,333
     - 64.3%, 72,947

What failed::

  FAIL  drc          3 of 4 items passed
        fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the
        direction perpendicular to the M1 length' at (156.03, 139.18) in gemv_slice,
        (108.05, 77.89) in gemv_slice; stock blocks have none
  FAIL  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The two DRC markers have not been traced to a cause yet. The mutants are
drawn at the slice's own level, where the engine's bench is the only bench;
the survivors are in the decoder's window count, the fetch's early entry,
the accumulator's ``drain_done`` reset, the stream buffer's write enable
under a read and the decoders' busy reduction. Both stand in
signoff/pending.
