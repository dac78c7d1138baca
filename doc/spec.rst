Specification of gemv_engine
============================

.. The sections before "Slice partition" are still to be written.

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
     - one-cycle pulse: the job's last row has been accepted on ``res_``
   * - ``job_error``
     - out
     - 1
     - one-cycle pulse: the slice found an error and stopped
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
  whatever it decided one cycle before, so the ready may be registered.
* ``tile_``: the top starts a tile only when it has seen ``tile_ready`` high
  from all four slices, and then sends its eight beats with ``tile_valid``
  high in eight consecutive cycles. A slice that shows ``tile_ready`` keeps the
  room until the tile has arrived, and drops ``tile_ready`` within two cycles
  of the first beat. After a tile the top waits until it has seen every
  slice's ``tile_ready`` again, at least 3 cycles after the last beat.
* ``res_``: a row moves in a cycle where ``res_valid`` and ``res_ready`` are
  high. The slice holds a row until it moves. Rows leave in ascending local
  row order.
* ``job_abort`` may come at any time. ``job_start`` comes only when the slice
  is not in a job.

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
     - the back end can take the round described by ``next_first_group``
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
  30 cycles. The read slots of first-group chunks drain the previous block's
  final rows. After ``mac_job_last`` the last block is drained.
* Every round uses one tile: the oldest loaded tile. A tile becomes free after
  its round's ``mac_round_last`` has passed the MAC array.
* ``job_abort`` empties both halves in one cycle, a row offered on ``res_``
  included. The top ignores ``res_`` in the cycle of the abort and the next.
