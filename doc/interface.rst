Interface of gemv_engine
========================

The engine computes ``y[m][t] = sum over k of W[m][k] * x[k][t]`` for four tokens
(t = 0 to 3). The weights ``W`` arrive compressed on the weight input, the
activations ``x`` are loaded beforehand into the activation banks, and the
results leave on the result drain as BF16. A host controls the engine through
the register port. This document gives everything that can be observed at the
ports, and is the reference for the testbench and the reference model.

Ports
-----

All ports except the register port and the scan ports are synchronous to
``clk``. The register port is synchronous to ``reg_clk``, which is
asynchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.4 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 200 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``w_tdata``
     - in
     - 256
     - clk
     - weight stream beat
   * - ``w_tvalid``
     - in
     - 1
     - clk
     - weight beat valid
   * - ``w_tready``
     - out
     - 1
     - clk
     - weight beat accepted
   * - ``w_tlast``
     - in
     - 1
     - clk
     - last beat of a segment
   * - ``w_tdest``
     - in
     - 2
     - clk
     - slice that the beat belongs to
   * - ``w_tuser``
     - in
     - 2
     - clk
     - bit 0: header beat; bit 1: first beat of a job
   * - ``a_data``
     - in
     - 128
     - clk
     - activation load word
   * - ``a_valid``
     - in
     - 1
     - clk
     - activation word valid
   * - ``a_ready``
     - out
     - 1
     - clk
     - activation word accepted
   * - ``r_tdata``
     - out
     - 128
     - clk
     - two result rows
   * - ``r_tvalid``
     - out
     - 1
     - clk
     - result beat valid
   * - ``r_tready``
     - in
     - 1
     - clk
     - result beat accepted
   * - ``r_tlast``
     - out
     - 1
     - clk
     - last beat of a job
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - register request (four-phase)
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - register acknowledge (four-phase)
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - reg_clk
     - register number
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high after a read
   * - ``idle``
     - out
     - 1
     - clk
     - no job running and no work in the top column (see Idle and wake-up)
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable
   * - ``scan_in``
     - in
     - 17
     - clk, reg_clk
     - scan chain inputs; chain 16 holds the ``reg_clk`` flops
   * - ``scan_out``
     - out
     - 17
     - clk, reg_clk
     - scan chain outputs

Every transfer on the weight input, the activation load and the result drain
takes place in a cycle where valid and ready are both high. A valid beat is
held unchanged until it is accepted (AXI4-Stream rules).

Numbers and formats
-------------------

Dimensions
~~~~~~~~~~

A job multiplies an M x K matrix. M is a multiple of 64 from 64 to 1,024 and K
is a multiple of 32 from 32 to 8,192.

Row m is computed by slice ``s = m mod 4`` as its local row ``r = m div 4``.
Local rows form blocks of LANES rows (``b = r div LANES``, ``j = r mod LANES``).
LANES is 16. A slice has ``B = M / (4 * LANES)`` blocks and
``G = K / 32`` groups, and processes ``B * G`` rounds.

Weights and the code
~~~~~~~~~~~~~~~~~~~~

A weight is a signed 4-bit integer (-8 to 7). Its symbol is its two's
complement bit pattern (0 to 15).

The code is a canonical prefix code over the 16 symbols with code lengths of
1 to 8 bits. It is given by the number of codes of each length
(``count[1]`` to ``count[8]``) and by the 16 symbols in canonical order. The
canonical order lists the symbols by increasing code length, and the list
order decides within one length. Codes are assigned as in DEFLATE: the first
code of length 1 is 0, and the first code of length L + 1 is
``(first[L] + count[L]) << 1``. Within a length, successive symbols of the list
take successive codes.

A code table is valid when the counts add up to 16 and the code is complete,
that is ``sum of count[L] * 2^(8 - L)`` equals 256, so a valid table decodes
every bit pattern. The list need not be a permutation: a symbol listed twice
has two codes, and a symbol left out never occurs.

Chunks
~~~~~~

A chunk is the 32 weights of one row for one group g (k = 32g to 32g + 31),
coded one after another, k ascending. Its bits are numbered from its bit
offset upwards, and the first bit of every code (its most significant bit) has
the lowest number. A chunk is at most 256 bits long.

A header entry is 32 bits: bits 15:0 are the chunk's bit offset within its
segment's payload and bits 31:16 its BF16 scale.

Segments and segment sets
~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice takes its rounds in the order b, then g, then j, and a round is the
LANES chunks (b, g, j = 0 to LANES - 1) of one block and group. A segment is
one slice's buffer fill: a whole number of rounds, at most 256 chunks and at
most 32,768 payload bits. Its chunks lie in consumption order, with
non-decreasing offsets. Payload bit i of a segment is bit ``i mod 256`` of its
payload beat ``i div 256``. Payload bits beyond the last payload beat read as
zero, past bit 32,767 too, so a chunk may run past the end of the payload.

A segment is sent as header beats (``w_tuser[0]`` = 1) and payload beats
(``w_tuser[0]`` = 0), all with ``w_tdest`` = s, and with ``w_tlast`` on its last
beat. Header beat h holds entries 8h to 8h + 7, entry e in bits
``32e + 31 : 32e``. Header beats of a segment are counted in arrival order,
and payload beats likewise; the two kinds may be interleaved in any order.

Segment set n is the four slices' segments n. All four cover the same rounds.
Set n is sent whole before any beat of set n + 1.

The preferred order, which sustains 64 weights a cycle at 4 bits a weight,
merges the four segments' beats in proportion to their lengths: beat i of a
segment of n beats takes the position (i + 1/2) / n in the set, and the lower
slice goes first on a tie. Segments of equal length give the plain turn order
0, 1, 2, 3. Within a segment each header beat comes directly before the
payload beats that hold the starts of its eight chunks. Any other order of
beats within a set is legal and decodes correctly, at a lower rate.

The first beat of a job carries ``w_tuser[1]`` = 1, and no other beat does.

Activation load
~~~~~~~~~~~~~~~

A load word is 128 bits. Load word ``w = 8g + i`` holds the activations of
k = 32g + 4i to 32g + 4i + 3 for the four tokens: byte ``4 * kk + t`` (bits
``32kk + 8t + 7 : 32kk + 8t``) is ``x[32g + 4i + kk][t]``, a signed 8-bit
integer. Word w is stored in bank ``w mod 8`` at address ``w div 8``.

The load pointer w starts at 0. It returns to 0 after the word ``K/4 - 1`` has
been accepted, with K read from the COLS register at that time, and at every
accepted START. If COLS is lowered while the pointer is already past word
K/4 - 1, the pointer runs on to word 2,047 and then returns to 0. While COLS
does not hold a valid K, the pointer returns to 0 after word 2,047.
``a_ready`` is low while a job is running, so a load can never change the
activations of a running job.

Results
~~~~~~~

A result row is 64 bits: bits ``16t + 15 : 16t`` hold ``y[m][t]`` as BF16. A
result beat carries rows m (bits 63:0) and m + 1 (bits 127:64) for even m, and
the beats of a job leave in ascending m. A job gives M/2 beats, and
``r_tlast`` is set on the last.

Arithmetic
~~~~~~~~~~

For each chunk (row m, group g) and token t:

1. The 32 products ``W[m][k] * x[k][t]`` are summed exactly into a 17-bit signed
   integer S.
2. S is multiplied by the chunk's BF16 scale into FP32, P = S x scale.
3. The row's FP32 partial sum becomes P for g = 0, and A + P after that.
4. After the last group the partial sum A is rounded to BF16.

Rules for steps 2 to 4, which follow IEEE 754 binary32 except where stated:

* Rounding is to nearest, ties to even.
* A BF16 scale with a zero exponent field reads as a zero of its sign. No
  input is ever subnormal, since results are flushed.
* A result whose exact value is nonzero and below 2^-126 in magnitude becomes
  a zero with the sign of the exact value (flush to zero before rounding).
* A result that rounds beyond the largest finite value becomes an infinity of
  its sign.
* The integer 0 counts as +0, so ``0 x scale`` is a zero with the scale's sign.
  The exact sum of two numbers of opposite sign that cancel is +0; -0 + -0 is
  -0.
* Infinities follow IEEE 754: ``0 x inf`` and ``inf + (-inf)`` are NaN.
* Every NaN result, and every result with a NaN input, is the quiet NaN
  0x7FC00000 in FP32 and 0x7FC0 in BF16.
* BF16 rounding of a finite FP32 value keeps the upper 16 bits after adding
  ``0x7FFF`` plus bit 16 of the value. This can give an infinity but never a
  subnormal.

Registers
---------

Registers are 32 bits wide and addressed by number on ``reg_addr``. Fields not
listed read as zero and ignore writes. A read or write of an unlisted number
completes normally, reads zero and has no effect.

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - CTRL
     - W
     - 0
     - bit 0 START, bit 1 ABORT (write 1 to act; reads 0)
   * - 1
     - STATUS
     - R
     - 0
     - bit 0 BUSY, bit 1 DONE, bit 2 ERROR, bit 3 ABORTED, bits 10:8 CAUSE
   * - 2
     - ROWS
     - RW
     - 0
     - bits 10:0 M
   * - 3
     - COLS
     - RW
     - 0
     - bits 13:0 K
   * - 4
     - CODE_COUNT_LO
     - RW
     - 0
     - byte L-1 is ``count[L]`` for L = 1 to 4
   * - 5
     - CODE_COUNT_HI
     - RW
     - 0
     - byte L-5 is ``count[L]`` for L = 5 to 8
   * - 6
     - CODE_SYMBOL_LO
     - RW
     - 0
     - nibble i is the symbol at canonical position i, i = 0 to 7
   * - 7
     - CODE_SYMBOL_HI
     - RW
     - 0
     - nibble i is the symbol at canonical position 8 + i
   * - 8
     - MAC_CYCLES
     - R
     - 0
     - cycles from the job's first MAC cycle to its last, inclusive
   * - 9
     - STREAM_WAIT
     - R
     - 0
     - cycles of the job in which BUSY is 1 and no weight beat is offered
       (added by the ECO of release 1.2)

STATUS
~~~~~~

* BUSY is set by an accepted START and cleared when the job completes, is
  aborted or stops on an error.
* DONE is set when a job completes, and cleared by an accepted START. A job
  completes in the cycle after its last result beat has been accepted on the
  result drain or, if that is later, within 16 cycles after the last beat of
  its stream has been accepted, because it also waits for the last beat of
  every segment.
* ERROR is set when a job stops on an error, or when a START is rejected. It is
  cleared by an accepted START. CAUSE holds the reason of the first error
  since then, so a rejected START sets it only while ERROR is 0. When the
  table and the dimensions are both bad at START, CAUSE is 1. Errors found in
  the same cycle keep the lowest CAUSE. The cycle in which a stream error is
  found is free, but it is always before the job would complete.
* ABORTED is set when an ABORT ends a running job, and cleared by an accepted
  START.

.. list-table::
   :header-rows: 1

   * - CAUSE
     - Name
     - Detected
   * - 1
     - BAD_TABLE
     - at START: the code table is not valid
   * - 2
     - BAD_DIMS
     - at START: M or K outside its range or not a multiple of 64 or 32
   * - 3
     - UNEQUAL_SET
     - the four segments of a set hold different numbers of chunks
   * - 4
     - OFFSET_BEHIND
     - a chunk's offset is below the previous chunk's offset in its segment
   * - 5
     - BAD_SEGMENT
     - a segment has no header beat, more than 32 header beats, more than 128
       payload beats, a number of chunks that is not a multiple of LANES, or
       more rounds than the job has left; or a beat of set n + 1 arrives
       before set n has ended

Jobs
----

Normal operation
~~~~~~~~~~~~~~~~

1. The host writes ROWS, COLS and the code table, and loads K/4 activation
   words.
2. The host writes START. The engine checks the table and the dimensions, and
   either starts the job (BUSY set, DONE, ERROR and ABORTED cleared, CAUSE 0)
   or rejects it (BUSY stays 0, ERROR set, DONE cleared, CAUSE as under
   STATUS).
3. The weight stream for the job arrives on the weight input, its first beat
   marked by ``w_tuser[1]``. It may begin before or after START.
4. Result beats leave in ascending m. When the job completes (see STATUS),
   BUSY falls and DONE rises.

The job works from copies of ROWS, COLS and the code table taken at START.
MAC_CYCLES counts from the first cycle in which any slice multiplies weights
of the job to the last such cycle, both included. It is cleared by an accepted
START and holds its value after the job.

Weight beats are accepted whenever the weight distributor's FIFO for the
beat's slice has room, whether or not a job is running; a beat offered while
the engine is idle is accepted within 4 cycles. After reset, and after every
abort or error that ends a running job, the distributor discards beats until
one with ``w_tuser[1]`` = 1 arrives, and that beat is kept. A marked beat that
arrives while beats are being kept is kept too, and begins the next job's
stream. A rejected START does not start a discard, and beats already held stay
held for the next START.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - START while BUSY
     - ignored; no status bit changes
   * - START and ABORT in one write
     - ABORT is applied first, then START is checked as usual
   * - ABORT while not BUSY
     - ignored
   * - a write to ROWS, COLS or the code table while BUSY
     - taken; it affects the next START only
   * - an activation word offered while BUSY
     - not accepted (``a_ready`` low) until the job ends
   * - an activation word offered in the cycle in which START is accepted
     - the order is free: the word is either written before the job reads
       the banks, or held until the job ends
   * - a weight beat of the next job while the current job runs
     - accepted as space allows, and held until the next START
   * - a register read of STATUS in the cycle in which a job ends
     - the order is free: it returns either value of BUSY and DONE, and never
       a mix of the two states
   * - ABORT while BUSY
     - the job stops; slices, the distributor's FIFOs, the tile broadcast and
       the result FIFOs are emptied; BUSY falls and ABORTED rises. A result
       beat that was already offered stays offered, unchanged, until it is
       accepted; no other beat of the aborted job follows, so ``r_tlast`` is
       seen only if that beat was the job's last
   * - an error while BUSY
     - handled like ABORT, except that ERROR and CAUSE are set instead of
       ABORTED
   * - ABORT, or an error, while beats of the next job are already held
     - beats accepted before the job's last BUSY cycle are emptied with the
       rest, marked or not. From that cycle on the distributor discards beats
       until the next one with ``w_tuser[1]`` = 1, which is kept with the
       beats after it. A beat is kept or emptied whole. The cycle in which an
       error stops a job is free and the cycle of an ABORT is not seen at the
       ports, so a host that had begun sending the next job's stream before
       BUSY fell stops the sender, applies a core reset and sends the stream
       again from its first beat. A stream begun after BUSY has been read as 0
       is kept

STREAM_WAIT
~~~~~~~~~~~

Register 9 was added after sign-off of release 1.1, as a change made on the
routed layouts. It tells a job that waits for its weights from one that is
busy computing.

* A cycle is counted when BUSY is 1 in it and ``w_tvalid`` is 0, whatever
  ``w_tready`` is. BUSY is 1 from the first ``clk`` cycle after the cycle in
  which START is accepted, through the cycle in which the job ends: the cycle
  in which it completes (see STATUS), the cycle in which an ABORT takes
  effect, or the cycle in which an error stops it. That is the last cycle
  that can be counted.
* An accepted START clears it to 0. A rejected START, an ABORT while not
  BUSY, and writes to it leave it unchanged.
* It holds its value after the job ends, whether the job completed, was
  aborted or stopped on an error, until the next accepted START.
* It stops at 0xFFFF_FFFF and holds there until it is cleared.
* Each counted cycle reaches the register two cycles after it. A read that
  the core carries out in cycle n therefore returns the number of counted
  cycles of the job up to cycle n - 2. A read in the cycle in which the job ends leaves out the last
  two cycles of the job, a read in the cycle after it leaves out the last
  one, and every read from the second cycle after the job ends returns the
  final count. A host that has read BUSY as 0 always reads the final count,
  since register accesses lie many cycles apart.
* Core reset alone (``rst_n``) clears it with every other core register, and
  a job abandoned by the reset leaves no count. A read that completes after
  the core has left reset returns 0 until a job has counted a cycle.
* Register reset alone (``reg_rst_n``) leaves it unchanged: a job in flight
  goes on counting, and the first read after the register reset returns the
  count as above.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous inputs, each synchronized in its
own clock domain. Each may be asserted alone, at any time. Each must stay low
for at least 4 cycles of its own clock, with that clock running, because it is
sampled synchronously.

Core reset alone (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every register of the core returns to its reset value, the configuration
  included, and a running job is abandoned without a status trace.
* ``w_tready`` and ``a_ready`` are low, ``r_tvalid`` is low and ``idle`` is low
  from the second ``clk`` edge after ``rst_n`` falls until every slice has left
  reset.
* After reset the distributor discards weight beats until one with
  ``w_tuser[1]`` = 1 arrives, and the activation load pointer is 0.
* A register request that is pending or arrives during the core reset waits;
  it completes after the core has left reset, against the reset values. A
  request that the core carried out just before the reset took effect is
  still acknowledged, at the latest at the third ``reg_clk`` edge after
  ``rst_n`` falls and so possibly while ``rst_n`` is low, and a write it made
  is cleared by the reset. An acknowledge after that edge is of an access
  made after the core has left reset.

Register reset alone (``reg_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The register port's front end returns to reset: ``reg_ack`` is low and
  ``reg_rdata`` zero from the third ``reg_clk`` edge after ``reg_rst_n``
  falls.
* The core keeps running; a job in flight continues.
* A request whose core side is still in progress completes in the core, but
  its acknowledge is dropped. The front end takes no new request until the
  core's side of the handshake is idle again.

Register port handshake
~~~~~~~~~~~~~~~~~~~~~~~

1. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata``, and raises
   ``reg_req``. They stay stable until ``reg_ack`` rises.
2. The engine carries out the access in the core and raises ``reg_ack``.
   After a read, ``reg_rdata`` holds the value while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The engine lowers ``reg_ack``. The next request may begin once ``reg_ack``
   is low.

An access takes about 3 ``reg_clk`` cycles and 6 ``clk`` cycles each way.

Idle and wake-up
----------------

``idle`` is high when no job is running, the weight distributor holds no beat,
no tile is being broadcast and the result drain is empty. Beats that the
distributor has passed on to a slice do not hold it low.

The clock of each slice is gated at its root and runs only while the slice has
a beat, a tile or a result row pending, or work in its pipeline. A job that is
waiting for its stream does not keep the slices running.
