Design review
=============

The plan was reviewed before any design work by working concrete cases
through it: area and pins against the floorplan, budgets across boundaries
and corners, clocks and power, and the design's own hazards. Findings R1 to
R11 came from the first reading and C1 to C5 from a second one, and
*Specification of gemv_engine* carries every fix. A test marked planned has
not run yet; every other entry names a bench run or check that was run on the
current RTL or layout, with its result.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With no fixed stream order, segments sent whole one slice after
       another take 1,024 cycles for 512 cycles of work (32 weights a cycle).
       Beats turned over the slices but with each segment's 32 header beats
       first take 640 cycles a set (51 weights a cycle), because a header
       beat needs 8 cycles in the 32-bit chunk table.
     - serious
     - A preferred order interleaves the slices' beats within a set and puts
       each header beat directly before the payload of its eight chunks.
     - workload run (63.64 weights a cycle) and segments run with the
       header_first case decoding correctly; both pass
   * - R2
     - With M = 1,024, K = 8,192 and one slice at 4.5 bits a weight (14-round
       segments against 16), slice 1 runs dry at round 154 while its segment
       11 waits behind slice 0's in the input queue, and the tile broadcast
       holds slice 0 at round 154. The engine deadlocks.
     - serious
     - The four segments of set n cover the same rounds, and set n is sent
       whole before set n + 1. A set that differs is reported as UNEQUAL_SET
       and the job can be aborted.
     - errors run with the err_unequal case, expecting the error and a clean
       abort; passes
   * - R3
     - With the root gate's enable and the slice's input flops on the gated
       clock, the enable drops after a job, no edge captures the next
       ``strm_valid``, the FIFO fills and ``w_tready`` stays low for good. At
       power-up the enable flop is X and no reset reaches the slice.
     - serious
     - The wake logic (port valid and ready flops, reset stage, enable flop)
       runs on the ungated clock, and reset opens the gate.
     - idle run and the 4-cycle wake-up assertion, which pass, and the
       four-state reset simulation of the routed netlists
       (``make check-xprop``), which passes
   * - R4
     - An enable held by an open job clocks every flop while the job waits
       for its stream, about 5 mW of clock power a slice against 18 mW at
       full load, or 27% idle power against the limit of 15%.
     - serious
     - The enable follows pending beats, tiles, drain rows and work in the
       pipeline only.
     - idle power of the routed top with the clock-tree slices on the idle
       run's window (``make check-idle-power``): 4.2% of full load
   * - R5
     - A half could be read only once full, while at full input a set arrives
       as fast as the previous one is consumed. About 12 cycles of
       fill-to-fetch latency a set cost 2% with 16-round segments and 9 to
       18% with one-round segments.
     - serious
     - The fetch starts a half once its first chunk is written and never
       passes the last word written. Reads take priority and writes wait in
       the 4-beat FIFO.
     - workload run (63.64) and segments run with the one_round case over
       256 one-round sets (63.90); both pass
   * - R6
     - At K = 32 every round is the first and last of its block. A result FIFO
       of one block cannot take block b while block b - 1 is still leaving,
       which costs about 5 cycles a round (87%).
     - serious
     - Each slice's result FIFO holds LANES + 4 rows.
     - k32_m1024 run measuring the rate (64.00); passes
   * - R7
     - Revision B utilization was taken from the width ratio (63%). The
       column and channels do not shrink, so slices 160.4 um wide reach 64.3%
       and keep only 1.7 points for growth.
     - serious
     - Slices narrow to 163.8 um (63.0%), and the gaps beside the column
       close from 10 to 6.6 um.
     - revision B placement and the utilization script (planned)
   * - R8
     - A segment of 256 chunks of 128 bits fills all 32,768 bits, and the last
       chunk's 256-bit window reaches bit 32,895. The fetch waits for a word
       that never comes or reads the half being filled.
     - minor
     - Bits beyond the segment's payload read as zero.
     - segments run with the full_segment case; passes
   * - R9
     - A row-major packer puts chunk (g, j + 1) 1,536 bits after chunk (g, j),
       outside a 384-bit fetch window, and the stream decodes wrong.
     - minor
     - Chunks lie in consumption order with non-decreasing offsets, and an
       offset behind the window is reported as OFFSET_BEHIND.
     - errors run with the err_offset case; passes
   * - R10
     - The 4-bit rate was averaged over the job. A job at 5 bits a weight in
       its first half and 3 in its second averages 4.0 but runs at 56.9
       weights a cycle.
     - minor
     - The rate condition applies to each segment set.
     - the case generator checks each set's rate before it sets the
       throughput flag, and the workload run uses it; passes
   * - R11
     - Typical-only SRAM views with a 10% derate time a 200 ps read as 220
       ps, while the cells slow by about 1.5 from TT to SS, so SRAM paths are
       about 80 ps optimistic.
     - minor
     - SRAM delays carry the cells' own corner ratio as derate, every SRAM
       output is registered, and figures on these paths are estimates.
     - the derate in the constraints (1.58 late, 0.64 early) and sign-off's
       slack check of the slice, which marks the SRAM paths as estimates
   * - C1
     - With only the valid and ready flops on the ungated clock, a sleeping
       slice loses the first beats of a tile or a stream beat, which arrive
       before the root gate opens.
     - serious
     - The data registers of the ``strm_`` and ``tile_`` ports sit on the
       ungated clock behind clock gates of their own, and ``tile_ready``
       means room for a whole tile.
     - idle run and the wake-up assertion, and the back end's unit bench,
       which loads tiles while the root clock is stopped; all pass
   * - C2
     - Nothing said when the activation load pointer returns to 0, or whether
       a load may overlap a job and change its activations.
     - serious
     - The pointer returns to 0 after K/4 words and at every START, and
       ``a_ready`` is low during a job.
     - the activation banks' unit bench (wrap after K/4 words, START, a
       ready low while busy) and the idle run's back-to-back jobs on small_a
       and small_b; all pass
   * - C3
     - After an abort or a core reset, the router's queued beats of the old
       job were taken as the next job's data.
     - serious
     - ``w_tuser[1]`` marks a job's first beat. After reset, abort or error
       the distributor drops beats until a marked one arrives.
     - errors, core_reset and idle runs, each offering the old stream's
       remaining beats after the stop; all pass
   * - C4
     - When one slice's segment is longer, the plain turn order leaves its
       last beats alone at half rate, about 60 weights a cycle.
     - serious
     - The preferred order interleaves the segments in proportion to their
       lengths.
     - uneven run with the throughput goal: 63.70 weights a cycle over eight
       uneven sets of 160 and 117 beats (sign-off's bench at commit
       ``ca88ef4``); passes
   * - C5
     - The top's IR analysis had no load for the four slices, so its drop
       was understated.
     - serious
     - The top's sign-off configuration gives each ``gemv_slice`` its
       full-load power, drawn at its M5 supply pins, and the M8 and M9 grid
       is sized for it.
     - the top's sign-off configuration gives each slice 75 mW, above the
       slice's own full-load figure of 74.1 mW; the top's ir check read 0.87%
       against its 1.0% share (runs/engine_signoff_2.rst); passes

Found consistent in the same readings: the memory count, the segment and
header sizes, the 17-bit chunk sum, the bank mapping at K = 8,192, the
accumulator's read and write slots and its latency bound at LANES 8 and 16,
the register crossing under each reset alone, the slice area at 60%, macro
fit, pin counts on every edge, the delay across the slices on M6 and the SLVT
estimate.
