Specification of gemv_engine
============================

The engine multiplies a compressed weight matrix by the activations of four
tokens, ``y[m][t] = sum over k of W[m][k] * x[k][t]``, for the token-by-token
decode of our LLM accelerator. Weights stream in as 4-bit symbols under a
canonical Huffman code and are decoded on the fly, and activations are held
on chip. We build it in ASAP7 at 1.4 GHz (714 ps at SS, 0.63 V, 100 C) as
four copies of one hardened slice, ``gemv_slice``, around a top column,
``gemv_engine``, that holds the activation banks, the weight distributor, the
result drain and the register port. Each slice multiplies 16 weights a cycle
against four tokens, so the engine takes 64 weights a cycle. The design has
about 300,000 cells and 28 SRAMs.

The ports, registers, stream format and arithmetic are defined in *Interface
of gemv_engine*, the reference for the testbench and the reference model. In
short, each chunk's 32 products are summed exactly into 17 bits per token,
scaled into FP32 and added to the row's partial sum, and results leave as
BF16. Section Arithmetic of that document gives the rounding and the special
values.

Function
--------

A job multiplies an M x K matrix, with M a multiple of 64 up to 1,024 and K a
multiple of 32 up to 8,192. Row m is computed by slice ``s = m mod 4`` as its
local row ``r = m div 4``, and local rows form blocks of LANES rows. The work
is cut into these units:

* A chunk is the 32 weights of one row in one group of 32 columns, with a
  32-bit header entry holding its bit offset and BF16 scale.
* A round is the LANES chunks of one block and group. It always lasts 32 MAC
  cycles and uses one activation tile. A slice takes its rounds in the order
  block, group, row.
* A segment is one slice's buffer fill, a whole number of rounds of at most
  256 chunks and 32,768 payload bits, sent as header and payload beats.
* Segment set n is the four slices' segments n. They cover the same rounds,
  and the set is sent whole before set n + 1.

Sets exist because the tile broadcast keeps the slices within one round of
each other while the weight input is one queue. If segments ended at
different rounds, a slice could run dry while its next segment waits behind
another slice's segment, and the broadcast would hold the others. A set whose
segments hold different numbers of chunks is reported as UNEQUAL_SET, and the
job can then be aborted.

Stream order
~~~~~~~~~~~~

Any order of beats within a set decodes correctly, but the rate depends on
it. In the preferred order the four segments' beats are merged in proportion
to the segments' lengths: beat i of a segment of n beats takes the position
``(i + 1/2) / n`` in the set, the lower slice first on a tie. Equal segments
give the plain turn order 0, 1, 2, 3. Within a segment each header beat comes
directly before the payload beats that hold the starts of its eight chunks.

The weighting matters when one slice's rows code less tightly than the
others'. Take a 16-round set in which one slice sends 160 beats and the other
three 117 each. In plain turn order the long segment gets one beat in four
cycles while the others last, which starves its slice, and its last 43 beats
then go alone at one beat every 2 cycles, the rate of a slice's stream link.
The set takes 554 cycles instead of 511, about 59 weights a cycle. In the
weighted order each slice receives its segment spread over the whole set and
the set keeps the full rate. The header placement matters in the same way.
A header beat takes 8 cycles to write into the 32-bit chunk table, so 32
header beats sent first would run the input at half rate for 256 cycles.

Job boundaries on the weight input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The weight input is fed by a router that queues beats ahead of the engine.
After an abort, an error or a core reset, beats of the old job can still sit
in that queue, and without a marker they would be taken as the next job's
data. The sender therefore sets ``w_tuser[1]`` on the first beat of each
job. After reset, abort or error the distributor accepts and drops beats
until a marked one arrives, and keeps that beat and those after it. Dropping
instead of holding ``w_tready`` low lets the router's queue drain. Beats are
accepted whether or not a job runs, because a stream may start before START.

Rates
~~~~~

At LANES = 16 a round of 16 chunks lasts 32 cycles, so a slice takes 16
weights a cycle and the engine 64. At 4 bits a weight, headers included, the
engine needs 256 bits a cycle, which fills the 256-bit input in each cycle,
and each slice receives one beat every 4 cycles on average. Header entries
cost 1 bit a weight, so the payload is then 3 bits a weight.

=======================  ========  ====================  ==============
Path in a slice          Width     One beat takes        Load at 4 bits
=======================  ========  ====================  ==============
stream link ``strm_``    128 bits  2 cycles              50%
stream buffer write      128 bits  2 cycles (payload)    37.5%
stream buffer read       128 bits                        37.5%
chunk table write        32 bits   8 cycles (header)     50%
chunk table read         32 bits                         50%
=======================  ========  ====================  ==============

The condition of 4 bits a weight holds for each set, because the ping-pong
buffer smooths over one set only. A job coded at 5 bits in its first half and
3 bits in its second averages 4 bits but runs at about 57 weights a cycle.

A set arrives about as fast as the previous one is consumed, so the fetch
may start a half as soon as the header entry and payload words of its first
chunk are written. At full rate it then trails the writes on the same half
for most of the set. Reads take priority on that SRAM, and waiting writes
are absorbed by the distributor's FIFO. This puts the stream buffer at 75% of
its single port, while the chunk table runs at about 98%: a header beat's
eight entries arrive well ahead of their payload, so the fetch reads nearly
every entry back rather than taking it from the write. The slice therefore
holds a header beat's two halves in two registers while its entries are
written, and payload behind it goes on to the stream buffer, so a header
beat never blocks the input. The fetch never reads past the last word
written.

Slice
-----

``gemv_slice`` has the parameter LANES, planned at 16 and accepted at 8.

=========================  ==================================================
Unit (module)              Job
=========================  ==================================================
``stream_buffer``          two 256x128 SRAMs in ping-pong with the fill
``chunk_table``            two 256x32 SRAMs in ping-pong, one entry a word
``chunk_fetch``            reads a half in order, extracts each chunk
``table_decoder`` x LANES  one symbol a cycle into a double chunk buffer
``lane_crossbar``          row-parallel chunk buffers into k-parallel lanes
``activation_tile``        current and next tile, 2 x 1,024 bits
``mac_array``              LANES x 4 INT4 x INT8 products, summed over lanes
``group_scale``            17-bit chunk sum times BF16 scale into FP32
``accumulator``            FP32 add, one 256x128 SRAM, BF16 drain
``slice_ctrl``             rounds, ping-pong, errors, root gate enable
=========================  ==================================================

The fetch reads 128 bits a cycle, which keeps up with chunks of up to 256
bits (8 bits a weight) at one chunk every 2 cycles. Bits beyond a segment's
payload read as zero, and an offset behind the fetch window is an error. A
decoder spends 32 cycles on a chunk, so LANES decoders finish a round every
32 cycles. Its bit-pointer update (peek 8 bits, find the code length,
advance) is a one-cycle loop and the hardest path, so we design and time it
first and the fetch funnel next. The crossbar then presents one row's LANES
weights a cycle, a part, with the matching activations. Every SRAM output is
registered before any logic, and read data is used only in the cycle after
the read, because a read with ``ce_in`` low gives X.

Accumulator
~~~~~~~~~~~

The accumulator keeps one word per local row (four FP32 partial sums) in a
single-port 256x128 SRAM. Reads take the even cycles of a round and writes
the odd ones, 16 slots of each a round, and at LANES = 16 each of the round's
16 rows uses one of each.

* A chunk with g > 0 reads its row, adds the scaled sum and writes it back.
* A chunk with g = 0 writes without reading. Its free read slot, like any
  other SRAM cycle that no chunk uses, reads out one of the previous block's
  final rows for the drain.
* After the job's last round the last block is read out alone.

A row is updated once a round, and its next read comes 32 cycles later at
the earliest, since rounds can be delayed but never shortened. The write must
take a write slot before that read, so the read-to-write latency must not
exceed 31 cycles. We hold it under 30 to keep a slot pair of margin, and the
planned path (read, output register, pipelined FP32 add, write) is well
inside. At LANES = 8 a round still lasts 32 cycles with half the slots used.
At K = 32 every round is the first and last of its block, and each block is
read out during the next block's only round.

Slice partition
---------------

``gemv_slice`` is hardened once and placed four times. Its parameter LANES is
16 (8 is accepted). Every input and output of the slice is registered inside
it. Inputs that feed the wake logic, and the output valid and ready flops, are
clocked by the slice's ungated clock. The data registers of the stream and
tile ports sit on the ungated clock behind clock gates of their own, so a beat
is never lost while the root gate is closed.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock (ungated)
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline
   * - ``strm_valid``
     - in
     - 1
     - a 128-bit half beat of the slice's stream
   * - ``strm_ready``
     - out
     - 1
     - registered; the slice can take a half beat in this cycle
   * - ``strm_data``
     - in
     - 128
     - half beat: bits 127:0 of a 256-bit beat first, then bits 255:128
   * - ``strm_header``
     - in
     - 1
     - the half belongs to a header beat
   * - ``strm_last``
     - in
     - 1
     - set on the second half of a segment's last beat
   * - ``tile_valid``
     - in
     - 1
     - a tile beat in this cycle; every slice takes it
   * - ``tile_ready``
     - out
     - 1
     - registered; the slice has room for a whole tile
   * - ``tile_data``
     - in
     - 128
     - tile beat i (i = 0 to 7) is the word of bank i
   * - ``res_valid``
     - out
     - 1
     - a result row is offered
   * - ``res_ready``
     - in
     - 1
     - the top's result FIFO takes the row
   * - ``res_data``
     - out
     - 64
     - a result row, token t in bits ``16t + 15 : 16t``
   * - ``job_start``
     - in
     - 1
     - one-cycle pulse: a job starts with the values below
   * - ``job_abort``
     - in
     - 1
     - one-cycle pulse: the job stops and the slice empties
   * - ``job_rows``
     - in
     - 9
     - local rows M/4 (16 to 256), stable from ``job_start`` to the job's end
   * - ``job_groups``
     - in
     - 9
     - groups K/32 (1 to 256), stable likewise
   * - ``job_code_count``
     - in
     - 64
     - byte L-1 is ``count[L]``, stable likewise
   * - ``job_code_symbol``
     - in
     - 64
     - nibble i is the symbol at canonical position i, stable likewise
   * - ``job_alive``
     - out
     - 1
     - 0 during reset, 1 once the slice has left reset
   * - ``job_mac``
     - out
     - 1
     - the slice multiplied weights of the job in the cycle before last
   * - ``job_done``
     - out
     - 1
     - one-cycle pulse: the job's last row has been accepted on ``res_`` and
       the job's last segment has ended, after its half with ``strm_last``
   * - ``job_error``
     - out
     - 1
     - one-cycle pulse: the slice found an error and stopped. The top follows
       every error, of any slice or of the stream, with ``job_abort`` to all
       four slices
   * - ``job_cause``
     - out
     - 3
     - the error's CAUSE code (4 or 5), valid with ``job_error``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, driven low in the RTL and stitched after placement

Port protocols
~~~~~~~~~~~~~~

* ``strm_``: a half beat moves in a cycle where ``strm_valid`` and
  ``strm_ready`` are high. The top holds a half until it moves. The slice
  keeps ``strm_ready`` high only while it can take the half in that cycle
  whatever it decided one cycle before, so the ready may be registered. With
  ``job_abort`` in cycle a, a half that moved in cycle a or before belongs to
  the stopped job and is emptied, ``strm_ready`` is low from a + 1 to a + 3,
  and halves that move from a + 4 on begin the next job's stream. The top
  offers no half of the stopped job after cycle a.
* ``tile_``: the top starts a tile only when it has seen ``tile_ready`` high
  from all four slices, and then sends its eight beats with ``tile_valid``
  high in eight consecutive cycles. A tile in flight at ``job_abort`` is cut:
  no tile beat comes in the cycle of ``job_abort`` or in the two cycles after
  it. A slice that shows ``tile_ready`` keeps the room until the tile has
  arrived, and drops ``tile_ready`` within two cycles of the first beat if
  that tile takes its last free tile register. After a tile the top waits
  until it has seen every slice's ``tile_ready`` again, at least 3 cycles
  after the last beat.
* ``res_``: a row moves in a cycle where ``res_valid`` and ``res_ready`` are
  high. The slice holds a row until it moves. Rows leave in ascending local
  row order.
* ``job_abort`` may come at any time. It stops a job whose ``job_start``
  came in the same cycle or before. With ``job_abort`` in cycle a, that job
  gives no ``job_done``, ``job_error`` or ``job_mac`` after cycle a. A pulse
  in cycle a itself was registered before the abort arrived, and the top
  drops it. ``job_start`` comes only when the slice is not in a job, which it
  is again from the cycle after ``job_abort``.

Slice internals
~~~~~~~~~~~~~~~

The front end (stream buffer, chunk table, chunk fetch, decoders, crossbar and
``slice_ctrl``) hands the back end (activation tile, MAC array, group scaling
and accumulator) one part of a chunk each cycle. A part is LANES weights of one
row, so a chunk takes ``32 / LANES`` parts.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Width
     - Function
   * - ``mac_valid``
     - front
     - 1
     - a part is present
   * - ``mac_weights``
     - front
     - 4 x LANES
     - lane l (bits ``4l + 3 : 4l``) is the weight of k = 32g + LANES * part + l
   * - ``mac_part``
     - front
     - 2
     - part number, 0 to ``32 / LANES - 1``
   * - ``mac_row``
     - front
     - 8
     - local row r = b * LANES + j
   * - ``mac_scale``
     - front
     - 16
     - the chunk's BF16 scale
   * - ``mac_first_group``
     - front
     - 1
     - g = 0: the chunk's result is written without a read
   * - ``mac_last_group``
     - front
     - 1
     - g = G - 1: the row is final after this chunk
   * - ``mac_round_last``
     - front
     - 1
     - the last part of the round's last chunk; the round's tile is free after it
   * - ``mac_job_last``
     - front
     - 1
     - the last part of the job's last chunk
   * - ``next_first_group``
     - front
     - 1
     - the round that the front end wants to start next is a first-group round
   * - ``tile_present``
     - back
     - 1
     - a whole tile is loaded for the next round that has not started
   * - ``back_ready``
     - back
     - 1
     - the back end can take the round described by ``next_first_group``;
       in this design it is high from reset on, since no hazard below can
       arise
   * - ``back_idle``
     - back
     - 1
     - no part, sum, row or drain is in flight or pending in the back end
   * - ``back_done``
     - back
     - 1
     - one-cycle pulse: the job's last row has been accepted on ``res_``

Rules between the two halves:

* The front end starts a round only when ``tile_present`` and ``back_ready``
  are high, and a job's first round only when ``back_idle`` is also high, so
  that a new job never writes rows that are still being drained.
* Once a round has started, its ``LANES * 32 / LANES`` = 32 parts follow in
  consecutive cycles with ``mac_valid`` high. The back end never stalls a round
  that it has accepted.
* ``mac_row``, ``mac_scale``, ``mac_first_group`` and ``mac_last_group`` are
  constant over the parts of a chunk.
* The accumulator reads a row for a chunk whose ``mac_first_group`` is 0, adds
  and writes it back; the read and the write of one chunk use alternate
  cycles of the single-port SRAM, and the latency from read to write is under
  30 cycles (7 in this design). The previous block's final rows are drained
  in any SRAM cycle that no read or write of a chunk uses, under credit
  control, so a long low ``res_ready`` delays only ``back_idle`` and never a
  round. After ``mac_job_last`` the last block is drained.
* Every round uses one tile: the oldest loaded tile. A tile becomes free after
  its round's ``mac_round_last`` has passed the MAC array.
* ``job_abort`` empties both halves in one cycle, a row offered on ``res_``
  included. The top ignores ``res_`` in the cycle of the abort and the next.

Top
---

======================  =====================================================
Unit (module)           Job
======================  =====================================================
``weight_distributor``  input register, a 4-beat FIFO a slice, 128-bit halves
``act_banks``           eight 256x128 SRAMs, word w in bank ``w mod 8``
``tile_broadcast``      one 128-bit bus to all slices, 8 beats a tile
``result_drain``        LANES + 4 rows a slice, two rows a beat, ascending m
``reg_port``            ``reg_clk`` front end, four-phase crossing
``reg_file``            code table, dimensions, control and status
``job_ctrl``            start, completion, errors and ``idle``
======================  =====================================================

SRAMs, clock gates and synchronizers are used only through their wrappers.

The top registers ``job_start`` and ``job_abort`` on their way to the slices,
and the slices' events on their way back. A stopped job's slices can raise
events until ``job_abort`` reaches them two cycles after the stop, and these
reach job control a cycle later, when an ABORT written with START has already
begun the next job. Job control therefore drops slice events from the cycle
after a stop until the next job's ``job_start`` has reached the slices.

The distributor's input stage is ready whenever it is empty or its beat moves
on, so only a full slice FIFO blocks the input. We size each FIFO at 4 beats
from what holds a slice back at full rate:

* one beat while a header beat is written, since its 8 cycles span two of
  the slice's turns (the slice's two header registers hold it meanwhile),
* one beat for the round trip of the registered ``strm_ready``,
* two beats for writes that wait behind the fetch's reads.

The same depth covers a slice's wake-up and lets a long segment's slice take
beats more often than one in four cycles.

The banks hold 2,048 words, enough for K = 8,192 at four tokens. The load
pointer returns to 0 after K/4 words and at each START, and ``a_ready`` is
low while a job runs, so a load cannot overlap a job. A tile is the eight
words at one address. It takes the bus for at least 11 cycles (8 beats and 3
cycles until all four ``tile_ready`` are seen again) against one tile needed
every 32 cycles.

The drain packs rows m and m + 1, which come from two slices, into one beat.
At K = 32 the engine makes 64 rows every 32 cycles, so the drain is busy in
each cycle and each slice's FIFO moves one row every 2 cycles. A FIFO of one
block (LANES rows) stalls each round, because block b is still leaving while
block b + 1 is read out, which costs about 5 cycles a round (87% of the
rate). The 4 extra rows cover 8 cycles at that rate. That is the time from a
row's read-out to its departure (the registered ``res_`` handshake, the
pairing with the neighbouring slice and the output register) plus the offset
between the slices' rounds, which start a few cycles apart because the
broadcast waits for all four slices.

Memories
--------

===================  ==========  ===================================  =====
Macro                Size (um)   Use                                  Count
===================  ==========  ===================================  =====
``fakeram_256x128``  16.72 x 84  stream buffer 2 and accumulator 1    20
                                 a slice, activation banks 8
``fakeram7_256x32``  8.36 x 42   chunk table 2 a slice                8
===================  ==========  ===================================  =====

The macros' views are typical only (TT, 0.7 V, 25 C), where a read takes 218
ps. The standard cells slow by about 1.5 from TT to SS, so the read is about
330 ps at SS. The minimum derate of 10% for a typical-only view would time
it at 240 ps, about 80 ps optimistic. We therefore derate the macros by the
cells' own ratio (late 1.5 x 1.05, early 0.67 x 0.95) and register the SRAM
outputs before any logic. Figures on SRAM paths are estimates. Each macro
input needs 50 ps of hold.

Clocks, resets and modes
------------------------

===========  ================  =====  ===========================
Clock port   Functional        Shift  Relation
===========  ================  =====  ===========================
``clk``      714 ps (1.4 GHz)  10 ns  core clock
``reg_clk``  5 ns (200 MHz)    10 ns  asynchronous to ``clk``
===========  ================  =====  ===========================

Uncertainty is 21 ps for setup and 8 ps for hold in both modes, with 5% OCV.
The only crossings are the register handshake and the two resets. Request and
acknowledge cross through ``sync_2ff``, and address and data are held stable
while the handshake qualifies them. Each crossing path has a
``set_max_delay`` of one core period and no hold check.

``rst_n`` and ``reg_rst_n`` are asynchronous active-low inputs, each through a
separate ``reset_sync``. ASAP7 scan flops have no asynchronous reset, so all
resets are synchronous and need their clock running. The core reset is
pipelined to each slice, and the top keeps ``w_tready``, ``a_ready``,
``r_tvalid`` and ``reg_ack`` low until all four slices report ``job_alive``. A
core reset alone clears the whole core and abandons the job, and a register
access waits for its end. A register reset alone clears the front end, and
the front end takes no new request until the core's side of the handshake is
idle again.

The modes are ``func`` and ``shift``, set by case analysis on ``scan_en``.
The design is full scan with muxed scan flops, and each clock gate (ICGx)
has its SE on ``scan_en``, so all clocks run in shift. There are 17 chains
shifted at 100 MHz. Each chain k from 0 to 15 runs through the top's ``clk``
flops and then through chain k of ``u_slice0`` to ``u_slice3``, and chain 16
holds the ``reg_clk`` flops. With 19,243 flops a slice and about 13,300 in
the top, a core chain is about 5,640 flops long.

Clock gating
~~~~~~~~~~~~

The idle power limit is met by a root clock gate at each slice's clock
entry. Its wake logic runs on the slice's ungated clock:

* the valid and ready flops of the ``strm_``, ``tile_``, ``res_`` and
  ``job_`` ports,
* the data registers of the ``strm_`` and ``tile_`` ports, behind clock gates
  of their own that open only for a transfer,
* the slice's reset stage and the gate's enable flop.

The tile port has no ready for each beat, so a tile's eight beats are written
straight into the next-tile register, on the ungated clock behind separate
gates, and ``tile_ready`` shows room for a whole tile. No half beat or tile
beat is then lost while the root gate is closed. The enable is set by reset,
by a pending half beat, tile or drain row, by a ``job_start`` or
``job_abort`` pulse, and by work in the pipeline. An open job alone does not
hold it, because a job that waits for its stream counts as idle. In the top
the bank clocks are gated, and wide registers are written through clock gates
everywhere.

A beat offered while the engine is idle is accepted within 4 cycles. At the
first edge the distributor's input stage, empty while idle, takes it. At the
second the beat is in its slice's FIFO and ``strm_valid`` rises, at the third
the slice's port register takes the first half and sets the enable, and at
the fourth the root gate passes an edge to the stream buffer's logic.
Acceptance does not wait for a slice to wake, and the slice runs before its
FIFO could fill.

Clock trees
~~~~~~~~~~~

Both trees are built of LVT buffers (BUFx12, BUFx16f and BUFx24) and routed on
M4 and M5, at the top up to M7. At the top the leaves are BUFx12 alone, for
the rails' sake (see Power grid). The insertion delay matters mostly through
OCV: 5% of the part of two clock paths that they do not share comes off
every hold check and every port budget.

A slice's clock enters on its column edge, 60 um above its south edge, and
its farthest register lies about 260 um away along rows and columns. A
repeated clock line costs about 0.8 ps/um at SS, so that corner is reached no
earlier than about 200 ps after the pin. The root gate, a clock gate near the
registers and the last buffer add about 100 ps, so the floor is near 300 ps
at SS. The builder balances about 1,300 clock gates of 8 to 15 registers and
2,060 free registers in clusters of up to 40 sinks within 60 um, which takes
a few more levels. The target is a mean register latency of 400 ps at SS.
The root gate stands 6 um from the pin, where the wake logic in the port
strip reaches its enable within the cycle.

The builder delays every branch to its deepest one. The data registers of the
stream and tile ports sit behind 21 gates of their own beside the pins, and
would then be clocked some 80 ps after the mean at SS. Once the tree is
built, each of these gates is moved up the tree to the net whose arrival puts
its registers 20 ps ahead of the mean, inside the 30 ps that sign-off allows
for registers on port paths. The top drives every slice input from a
register whose clock is balanced to the slice's mean, so an input changes no
earlier than that register's clock-to-output at FF: 26.8 ps for
``SDFHx1_ASAP7_75t_L`` at its smallest slew and load, 25.5 ps with the early
derate. Less 5 ps for the top's registers clocked ahead of the slice's mean,
the slice's inputs other than scan have a minimum delay of 20 ps, and its
outputs and scan inputs keep 0.

At the top the clock enters on the north edge. The builder clocks the top's
own registers and the four slices, each a sink with the insertion delay of its
timing view. The slices' registers are clocked at their pin's arrival plus the
mean latency that the slice's flow measures behind its clock pin at SS, so
once the tree is built each slice's clock pin moves up the tree to the net
whose arrival puts its registers with the top's own. The tree stage decides
this on placement estimates, which put the top's registers later than their
routed wires do, so the first ECO round on the routed top measures each slice
again on extracted wires and moves any pin whose registers lie more than 12
ps, half a level of the tree, from the top's mean. A slice whose pin stays on
its net instead gets a clock buffer of its own (a BUFx12, BUFx16f or BUFx24),
fed from the net above its driver or one level higher and placed between its
pin and that net's driver, whichever of these puts its registers nearest the
top's mean. The levels of the tree lie about 35 ps apart, so moving a pin
alone left the slices of revision A 16 to 20 ps after the top at SS and broke
flat hold at the result outputs by 3.6 ps at FF. The top's insertion delay
thus follows from the slice's: about 120 ps to the slice pins and 375 ps
inside at SS, so the target is about 500 ps at SS. Latency and skew of each
level and corner are in the integration notes (doc/integration.rst).

Floorplan
---------

The block is a rectangle 1.6 times as wide as high. The four slices sit in a
2x2 around the top column: ``u_slice0`` north-west and ``u_slice2``
south-west in R0, ``u_slice1`` north-east and ``u_slice3`` south-east in MY,
so that each slice's ports face the column.

The outline follows from 60% slice utilization (cells, taps and macros over
the slice core). A slice's macros cover ``3 x 16.72 x 84 + 2 x 8.36 x 42 =
4,916`` um², so a slice needs ``A = (A_cells + 4,916) / 0.60``, where
``A_cells`` is the synthesized cell and tap area. With slices of w x h, a
12 um channel between north and south, 10 um gaps beside the column and a
column 100 um wide, the block is ``2h + 12`` high and ``2w + 120`` wide. The
ratio of 1.6 gives ``w = 1.6h - 50.4`` and
``h = (50.4 + sqrt(50.4^2 + 6.4 A)) / 3.2``.

====================================  ============  ========================
Quantity                              Plan          First synthesis
====================================  ============  ========================
``A_cells``                           9,430 um²     11,600 um² (60,339 cells
                                                    and 4,067 taps)
slice area ``A``                      23,910 um²    27,513 um² (core)
slice w x h                           172 x 139 um  185.28 x 149.04 um
block                                 464 x 290 um  491.52 x 307.2 um
====================================  ============  ========================

The first synthesis gave 60,339 cells a slice, whose cell and tap area came
out higher than the plan's 0.135 um² a cell. The outline was re-derived from
it at 60.0% and frozen with the RTL. The flow keeps a 9.12 um channel between
north and south, 10.08 um gaps beside the column and a column 100.8 um wide,
all on the placement grid.

========================  ===================  ===================  ===============
Region                    Revision A, x (um)   Revision B, x (um)   y (um)
========================  ===================  ===================  ===============
``u_slice0`` (R0)         0 to 185.28          0 to 176.448         158.16 to 307.2
``u_slice2`` (R0)         0 to 185.28          0 to 176.448         0 to 149.04
top column                195.36 to 296.16     182.4 to 283.2       0 to 307.2
``u_slice1`` (MY)         306.24 to 491.52     289.152 to 465.6     158.16 to 307.2
``u_slice3`` (MY)         306.24 to 491.52     289.152 to 465.6     0 to 149.04
========================  ===================  ===================  ===============

In a slice the data flows from the die edge toward the column. The stream
buffers and chunk tables sit along the die edge (126 of its 139 um) with the
fetch beside them, then come the decoders, the crossbar and MAC array, and
the accumulator nearest the column. Each macro is turned so that its M4
signal pins face the logic that uses them. A slice's 518 pins lie on M4
along its column edge in six groups, 0.24 um (five tracks) from pin to pin
and 1.92 um from group to group, so they take 512 x 0.24 + 5 x 1.92 =
132.5 um. The column
holds the eight banks in two rows of four, the register port and job control
at its north end, the distributor and tile broadcast between the bank rows,
and the result drain at its south end.

=====  ===========================================  =====  ================
Edge   Pins                                         Layer  Position
=====  ===========================================  =====  ================
west   weight input (263)                           M6     at the channel
east   activation load (130)                        M6     at the channel
south  result drain (131)                           M7     x = 197 to 267
north  register port, status, clocks, resets, scan  M7     x = 197 to 267
=====  ===========================================  =====  ================

The 256-bit spine crosses the west slices on M6 and M7 to the distributor,
and the activation load crosses the east slices the same way. North and south
pins lie inside the column in both revisions.

Revision B
~~~~~~~~~~

Revision B may take at most 95% of revision A's width, 466.944 um, at the same
height. The column and the channel do not shrink, so the slices and the gaps
beside the column take the cut. Each slice narrows by 8.832 um to 176.448 um,
a multiple of the 48 nm pin grid, and the gaps close from 10.08 to 5.952 um,
which makes the block 465.6 x 307.2 um and moves the column 12.96 um west.
The last 1.344 um are left unused for the power grid. The feed bars on M7 of
the east slices sit 0.54 um inside each of their M5 straps, counted from the
die's east edge, and the top's M7 straps lie 1.68 um past every multiple of
2.16 um. Both clear each other only where the die width is 1.2 um past a
multiple of 2.16 um, as revision A's 491.52 um is, and 465.6 um is the
widest such die within the limit. The height, and with it every slice pin,
stays as in revision A.

The reshape is judged on revision A's final layout. A slice's cells, taps and
macros do not depend on its width, so revision B's slice ends at ``185.28 /
176.448 = 1.050`` times revision A's final utilization, which must stay at or
under 66%. Revision A's final slice must therefore end at 62.85% or less.
Its figure, and revision B's own, are in the README's targets table.

The logic and netlists are revision A's. North, south and west pins keep
position, layer and order, and the east pins keep order, layer and height on
the new edge. ``scripts/compare_pins.py`` compares the two revisions' pins.

Power grid
----------

The slices route M1 to M5. Their grid has M1 and M2 rails and M5 straps that
also reach the macros' M4 supply pins, and the M5 straps are the slice's
supply pins. The top routes signals up to M7 and keeps M8 and M9 for supply.
Its M8 and M9 straps cover the block and drop to the slices' and the
column's M5 straps through via stacks. The stacks take M6 and M7 tracks from
the spine, so over the slices they are placed only at the M8 strap pitch.

The static IR-drop limit is 3% a rail, and the drops of the two levels add.
We give 2.0% to a slice, whose grid is confined to thin layers, and 1.0% to
the top, which has M8 and M9 (14 mV and 7 mV at the typical 0.7 V). The
top's sign-off configuration gives each ``gemv_slice`` its full-load power,
drawn at its M5 supply pins, so that the top's grid carries the slices.

=============================  ======  =====  =================
Load on the top's grid         Each    Count  Total
=============================  ======  =====  =================
256x128 in the slices          3 mW    12     36 mW
256x32 in the slices           1.5 mW  8      12 mW
slice cells at full load       18 mW   4      72 mW (estimate)
activation banks               3 mW    8      24 mW
top cells at full load         6 mW    1      6 mW (estimate)
total                                         150 mW
=============================  ======  =====  =================

Each slice thus brings ``3 x 3 + 2 x 1.5 = 12`` mW of SRAM, 48 mW for the
four, plus its cells. The block draws about 215 mA at 0.7 V.

The drop that matters at the top is local. In release 1.0 both tops read
1.10% (7.7 mV), at a leaf clock buffer at the end of a row beside a bank's
halo, where the rails ran 3.6 um (A) and 2.9 um (B) past the last via stack
to the M5 straps, which then stood 4.32 um apart for each net. Of the 7.7 mV,
about 2.4 mV lay at that via stack (the grid from M9 down to M2) and 5.3 mV
along the rails. The M1 and M2 rails (18 nm each) together lose about
23 ohm/um, read from the drop along that row. A leaf buffer draws its load's
switching current: a 40-sink cluster of 60 um (53 fF at 1.4 GHz) took 47 uW,
or 67 uA, through a BUFx16f.

The top's share is 7 mV, of which the grid above M2 takes about 2.4 mV at
the column's worst spot, so a rail may take about 4.6 mV. A buffer drawing
I at the end of a rail stub of length L drops ``23 x L x I``. We halve the
M5 pitch in the column to 2.16 um (VSS and VDD straps 1.08 um apart), so that
no rail runs more than 2.16 um from a stack of its net, and let leaf buffers
drive at most 20 sinks within 30 um through a BUFx12, about 26 uW or 37 uA.
The worst stub then drops ``23 x 2.16 x 37 uA = 1.8`` mV, and the column
about 4.3 mV (0.6%). The extra straps take about 11% of M5's tracks in the
column, against 5.5% before. The worst pin of the top then becomes a slice's
M5 supply pin, at about 0.65%.

Budgets
-------

================================================  =========
Timing at SS (0.63 V, 100 C)                      ps
================================================  =========
clock period                                      714
less 21 ps setup uncertainty                      693
less 5% late derate on the path (693 / 1.05)      about 660
less about 120 ps of scan flop delay and setup    about 540
================================================  =========

About 540 ps is left for logic and wire in a stage. The flop overhead is an
estimate from the SS library at small loads. Port budgets count from the mean
clock arrival at the port registers, and what is left inside is the period
less the outside budget and the setup uncertainty.

=====  ===================  =============  ========  ========
Edge   Interface            Outside        Inside    With OCV
=====  ===================  =============  ========  ========
west   weight input         320 ps         373 ps    355 ps
east   activation load      285 ps         408 ps    389 ps
south  result drain         355 ps         338 ps    322 ps
north  register port        45% of 5 ns    2,729 ps
north  ``idle``             50% of 714 ps  336 ps    320 ps
all    scan, in shift       4 ns of 10 ns  5,979 ps
=====  ===================  =============  ========  ========

The west and east paths hold only the buffered wire across a slice, because
their registers sit at the column's edge. Slice ports are registered inside
the slice and budgeted at the slice level. Ports are driven by
``BUFx2_ASAP7_75t_R`` and outputs see 4 fF (the result drain 8 fF).

==============  ==============================================================
Item            Budget
==============  ==============================================================
cells           70,000 a slice (decoders 27,000, MAC and scaling 18,000,
                fetch, crossbar and tile 10,000, the rest 15,000), 25,000 top
flip-flops      about 13,000 a slice (19,243 after synthesis)
throughput      63.4 weights a cycle with each set at 4 bits a weight or less
SLVT            25% of cells at most, for the decoder loop, fetch and crossbar
idle power      15% of full-load cell power at most
wake-up         4 cycles
==============  ==============================================================

Timing exceptions
~~~~~~~~~~~~~~~~~

Every exception in the constraints, with its reason and what shows it safe:

=============================================  =================================================
Exception                                      Reason and proof
=============================================  =================================================
``rst_n``, ``reg_rst_n``: max delay 714 ps,    asynchronous inputs, each into a two-flop
no hold (engine, both modes)                   ``reset_sync`` before any other use; sign-off's
                                               crossings check traces both to their
                                               synchronizers
``reg_clk`` to ``clk`` and back: max delay     between asynchronous clocks: request and
714 ps, no hold (engine, both modes)           acknowledge cross through ``sync_2ff``, and the
                                               fields they qualify hold still meanwhile
                                               (crossings check, ``[[crossing]]`` entries)
no setup to SI pins, lockup latches, slice     inside ``clk``, functional mode only: with
``scan_in`` pins and ``scan_out`` ports        ``scan_en`` at 0 (case analysis) every scan flop
(both levels, functional mode)                 takes D. The proof is the equivalence of each
                                               level's final netlist with the RTL, which has no
                                               scan path, under ``scan_en = 0``: sign-off's
                                               equiv check and ``make equiv`` (the equivalence
                                               checker with ``scan_en`` held at 0) both pass
                                               at every level of both revisions, so nothing
                                               at those pins reaches a register or a
                                               functional output.
                                               Setup on these paths is timed in the shift mode,
                                               and hold stays checked in both modes
=============================================  =================================================

Throughput is measured over the job's MAC cycles (MAC_CYCLES), and the goal
of 63.4 is 99% of 64, leaving 1% for switches between segments. The slice is
tested where it stands, by the top's testbench, whose workload run also gives
the activity for power.
