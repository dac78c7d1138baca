Sign-off of the engine on the closed layout
===========================================

``signoff run signoff/gemv_engine.toml --record`` on the top of run G1: the
closure flow and the new power grid (feed stacks on every slice supply
strap, paired M8 straps, M9 at 10.8 um), on the slice views of the closed
slice. It took 78 minutes on 6 threads. Verdict: SIGNOFF FAIL, 27 checks
passed, drc and levels failed, and the run wrote the engine's rows of
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - setup slack, worst mode and corner
     - -10.6 ps
     - +8.8 ps
   * - hold slack
     - +4.3 ps (flow)
     - +8.8 ps
   * - IR drop, VDD
     - 3.77%
     - 0.87%
   * - power on the workload (TT), slices included
     - 
     - 345.3 mW, of which 326.1 mW in the slices and SRAMs
   * - clock latency and skew at the top's registers
     -
     - 568 ps, 53 ps
   * - cells over all levels
     -
     - 266,429 synthesized (25,504 at the top)

What failed::

  FAIL  drc          3 of 4 items passed
        fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
        direction perpendicular to the M1 length' at (253.02, 195.07) in gemv_engine;
        stock blocks have none
  FAIL  levels       0 of 1 items passed
        fail gemv_slice: build/signoff/gemv_slice/report.json says FAIL

The DRC marker breaks the same rule as the slice's two and is not traced yet.
The levels check follows the slice's own verdict. Every other check passed,
bench, coverage, mutants, equiv, rtl, crossings, slack, electrical, clocks,
routing, lvs, power and ir included.
