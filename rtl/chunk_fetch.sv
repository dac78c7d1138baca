// Chunk fetch reading the active half of the buffers and extracting each chunk at its bit offset.
module chunk_fetch #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               clear,

  // job
  input  logic               start,
  input  logic [16:0]        job_chunks,

  // fill state of the two halves
  input  logic [1:0][8:0]    entries_written,
  input  logic [1:0][8:0]    words_written,
  input  logic [1:0]         half_complete,
  input  logic [1:0]         half_overflow,
  output logic               half_release,
  output logic               release_half,

  // chunk table reads, data two cycles after the request
  output logic               entry_read,
  output logic               entry_half,
  output logic [7:0]         entry_addr,
  input  logic [31:0]        entry_data,

  // stream buffer reads, data two cycles after the request
  output logic               word_read,
  output logic               word_half,
  output logic [7:0]         word_addr,
  input  logic [127:0]       word_data,

  // writes into the two halves in this cycle
  input  logic               entry_snoop,
  input  logic               entry_snoop_half,
  input  logic [7:0]         entry_snoop_addr,
  input  logic [31:0]        entry_snoop_data,
  input  logic               word_snoop,
  input  logic               word_snoop_half,
  input  logic [7:0]         word_snoop_addr,
  input  logic [127:0]       word_snoop_data,

  // chunks towards the decoders
  output logic               chunk_valid,
  output logic [3:0]         chunk_lane,
  output logic [255:0]       chunk_bits,
  output logic [15:0]        chunk_scale,
  input  logic [LANES-1:0]   chunk_ready,

  // status
  output logic               busy,
  output logic               done,
  output logic               error_behind,
  output logic               error_segment
);

  localparam int ENTRY_SLOTS = 5;
  localparam int WORD_SLOTS  = 7;

  // JOB AND SEGMENT STATE
  logic        running;
  logic        read_half;
  logic [8:0]  entry_next;      // next entry to request
  logic [8:0]  entries_taken;   // entries handed to a chunk
  logic [9:0]  word_next;       // next word to request
  logic [9:0]  word_base;       // word held in word slot 0
  logic [16:0] chunks_left;
  logic [3:0]  lane;
  logic        chunks_zero;

  logic [8:0]  half_entries;
  logic [8:0]  half_words;
  logic        complete;

  assign half_entries = entries_written[read_half];
  assign half_words   = words_written[read_half];
  assign complete     = half_complete[read_half];

  // READ PIPELINES
  // A read is decided one cycle ahead and held in a request register that
  // drives the SRAM, so the write side sees only registers. Its data arrives
  // two cycles after the access. Data of a half that has been left meanwhile
  // is dropped on arrival.
  logic       entry_request;
  logic       entry_request_half;
  logic [7:0] entry_request_addr;
  logic       entry_sent;
  logic       entry_sent_half;
  logic       entry_landed;
  logic       entry_landed_half;
  logic       word_request;
  logic       word_request_half;
  logic       word_request_zero;
  logic [7:0] word_request_addr;
  logic       word_sent;
  logic       word_sent_half;
  logic       word_sent_zero;
  logic       word_landed;
  logic       word_landed_half;
  logic       word_landed_zero;

  logic       entry_arrives;
  logic       word_arrives;

  assign entry_arrives = entry_landed & (entry_landed_half == read_half) & running;
  assign word_arrives  = word_landed & (word_landed_half == read_half) & running;

  // SNOOP
  // While the fetch runs right behind the writes of its own half, an entry or
  // word is taken from the write itself instead of being read back, so the
  // SRAM is not accessed twice for it. This applies only with no read in
  // flight, which keeps the queue in order.
  logic         entry_taken_early;
  logic         word_taken_early;
  logic         entry_push;
  logic         word_push;
  logic [31:0]  entry_push_data;
  logic [127:0] word_push_data;

  // ENTRY QUEUE
  logic [15:0] entry_offset [ENTRY_SLOTS];
  logic [15:0] entry_scale  [ENTRY_SLOTS];
  logic [2:0]  entry_count;
  logic [2:0]  head_coarse  [4];   // copies of entry_offset[0][6:4], one for each quarter of the funnel

  // WORD QUEUE
  // A ring of slots: words stay where they land, and one-hot pointers name
  // the slot of word_base and the next free slot, so a pop moves only the
  // pointers.
  logic [127:0]          word_slot [WORD_SLOTS];
  logic [WORD_SLOTS-1:0] head_hot;
  logic [WORD_SLOTS-1:0] tail_hot;
  logic [2:0]   word_count;

  // SEGMENT END
  logic segment_end;

  assign segment_end = running & complete & (entries_taken == half_entries);

  // REQUEST DECISION
  // Slots freed by this cycle's pops count only from the next decision on.
  // Words past the end of a complete segment are not read but enter the
  // queue as zeros through the same pipeline, in order with real reads.
  logic [2:0] entry_pending;
  logic [2:0] word_pending;
  logic       entry_decide;
  logic       word_decide;
  logic       word_real;

  assign entry_pending = entry_count + 3'(entry_request) + 3'(entry_sent) + 3'(entry_landed);
  assign word_pending  = word_count + 3'(word_request) + 3'(word_sent) + 3'(word_landed);

  assign entry_decide = running & ~segment_end & (entry_pending < 3'(ENTRY_SLOTS))
                      & (entry_next < half_entries);

  assign word_real   = word_next < 10'(half_words);
  assign word_decide = running & ~segment_end & (word_pending < 3'(WORD_SLOTS)) & (word_real | complete);

  assign entry_taken_early = running & ~segment_end & entry_snoop & (entry_snoop_half == read_half)
                           & ({1'b0, entry_snoop_addr} == entry_next)
                           & ~entry_request & ~entry_sent & ~entry_landed
                           & (entry_count < 3'(ENTRY_SLOTS));
  assign word_taken_early  = running & ~segment_end & word_snoop & (word_snoop_half == read_half)
                           & ({2'b0, word_snoop_addr} == word_next)
                           & ~word_request & ~word_sent & ~word_landed
                           & (word_count < 3'(WORD_SLOTS));

  assign entry_push      = entry_arrives | entry_taken_early;
  assign word_push       = word_arrives | word_taken_early;
  assign entry_push_data = entry_taken_early ? entry_snoop_data : entry_data;
  assign word_push_data  = word_taken_early ? word_snoop_data : (word_landed_zero ? '0 : word_data);

  always_ff @(posedge clk) begin
    if (clear) begin
      entry_request <= 1'b0;
      entry_sent    <= 1'b0;
      entry_landed  <= 1'b0;
      word_request  <= 1'b0;
      word_sent     <= 1'b0;
      word_landed   <= 1'b0;
    end else begin
      entry_request <= entry_decide;
      entry_sent    <= entry_request;
      entry_landed  <= entry_sent;
      word_request  <= word_decide;
      word_sent     <= word_request;
      word_landed   <= word_sent;
    end
  end

  always_ff @(posedge clk) begin
    entry_request_half <= read_half;
    entry_request_addr <= entry_next[7:0];
    entry_sent_half    <= entry_request_half;
    entry_landed_half  <= entry_sent_half;
    word_request_half  <= read_half;
    word_request_zero  <= ~word_real;
    word_request_addr  <= word_next[7:0];
    word_sent_half     <= word_request_half;
    word_sent_zero     <= word_request_zero;
    word_landed_half   <= word_sent_half;
    word_landed_zero   <= word_sent_zero;
  end

  assign entry_read = entry_request;
  assign entry_half = entry_request_half;
  assign entry_addr = entry_request_addr;
  assign word_read  = word_request & ~word_request_zero;
  assign word_half  = word_request_half;
  assign word_addr  = word_request_addr;

  // EXTRACTION
  // The head chunk is extracted once its first word is in slot 0 and the two
  // words after it are present. In the same cycle the queue already moves on
  // towards the chunk behind it. The funnel is split over two registers: a
  // coarse stage in steps of 16 bits and a fine stage that presents the chunk.
  // Extraction looks only at their registered valid bits, so the decoders'
  // ready never reaches the queues.
  logic         coarse_valid;
  logic [270:0] coarse_bits;
  logic [3:0]   coarse_shift [4];   // one copy for each quarter of the chunk
  logic [15:0]  coarse_scale;
  logic [3:0]   coarse_lane;
  logic         coarse_move;
  logic         extract;
  logic [9:0]   head_word;

  assign coarse_move = coarse_valid & (~chunk_valid | chunk_ready[chunk_lane]);
  assign head_word   = {1'b0, entry_offset[0][15:7]};
  assign extract     = running & (entry_count != 3'd0) & ~(head_word > word_base)
                     & (word_count >= 3'd3) & coarse_free;

  // The pop for either outcome of the extraction is found from registers
  // alone, and the extraction only chooses between them.
  logic [9:0] base_next;
  logic [1:0] pop_stay;
  logic [1:0] pop_moved;
  logic [1:0] word_pop;

  function automatic logic [1:0] pop_towards(input logic [8:0] word, input logic present,
                                              input logic [9:0] base, input logic [9:0] base_plus,
                                              input logic [2:0] count);
    logic [1:0] pop;
    pop = 2'd0;
    if (present && 10'(word) > base_plus && count >= 3'd2)
      pop = 2'd2;
    else if (present && 10'(word) > base && count >= 3'd1)
      pop = 2'd1;
    return pop;
  endfunction

  assign base_next = word_base + 10'd1;
  assign pop_stay  = pop_towards(entry_offset[0][15:7], entry_count != 3'd0, word_base, base_next,
                                 word_count);
  assign pop_moved = pop_towards(entry_offset[1][15:7], entry_count >= 3'd2, word_base, base_next,
                                 word_count);
  assign word_pop  = ~running ? 2'd0 : extract ? pop_moved : pop_stay;

  // FUNNEL
  logic [383:0] window;

  always_comb begin
    window = '0;
    for (int place = 0; place < 3; place++)
      for (int i = 0; i < WORD_SLOTS; i++)
        window[128*place +: 128] = window[128*place +: 128]
                                 | ({128{head_hot[(i + WORD_SLOTS - place) % WORD_SLOTS]}} & word_slot[i]);
  end

  always_ff @(posedge clk) begin
    if (clear)
      coarse_valid <= 1'b0;
    else if (extract)
      coarse_valid <= 1'b1;
    else if (coarse_move)
      coarse_valid <= 1'b0;
  end

  // The coarse register loads whenever it is free, extraction or not, so
  // its clock enable comes straight from registers. Only coarse_valid marks
  // a real chunk.
  logic coarse_free;

  assign coarse_free = ~coarse_valid | ~chunk_valid;

  always_ff @(posedge clk) begin
    if (coarse_free) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        logic [383:0] shifted;
        shifted = window >> {head_coarse[quarter], 4'd0};
        if (quarter < 3)
          coarse_bits[64*quarter +: 64] <= shifted[64*quarter +: 64];
        else
          coarse_bits[270:192] <= shifted[270:192];
        coarse_shift[quarter] <= entry_offset[0][3:0];
      end
      coarse_scale <= entry_scale[0];
      coarse_lane  <= lane;
    end
  end

  always_ff @(posedge clk) begin
    if (clear)
      chunk_valid <= 1'b0;
    else if (coarse_move)
      chunk_valid <= 1'b1;
    else if (chunk_ready[chunk_lane])
      chunk_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (coarse_move) begin
      for (int quarter = 0; quarter < 4; quarter++)
        chunk_bits[64*quarter +: 64] <= 64'(coarse_bits[64*quarter +: 79] >> coarse_shift[quarter]);
      chunk_scale <= coarse_scale;
      chunk_lane  <= coarse_lane;
    end
  end

  // QUEUE UPDATE
  logic [2:0] word_kept;

  assign word_kept = word_count - 3'(word_pop);

  always_ff @(posedge clk) begin
    for (int i = 0; i < WORD_SLOTS; i++)
      if (word_push && tail_hot[i])
        word_slot[i] <= word_push_data;
  end

  function automatic logic [WORD_SLOTS-1:0] rotate(input logic [WORD_SLOTS-1:0] hot, input logic [1:0] step);
    logic [WORD_SLOTS-1:0] turned;
    turned = hot;
    for (int n = 0; n < 2; n++)
      if (step > 2'(n))
        turned = {turned[WORD_SLOTS-2:0], turned[WORD_SLOTS-1]};
    return turned;
  endfunction

  always_ff @(posedge clk) begin
    if (clear || start || segment_end) begin
      head_hot <= WORD_SLOTS'(1);
      tail_hot <= WORD_SLOTS'(1);
    end else begin
      head_hot <= rotate(head_hot, word_pop);
      tail_hot <= rotate(tail_hot, {1'b0, word_push});
    end
  end

  logic [2:0] entry_kept;

  assign entry_kept = entry_count - 3'(extract);

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRY_SLOTS; i++) begin
      if (entry_push && 3'(i) == entry_kept) begin
        entry_offset[i] <= entry_push_data[15:0];
        entry_scale[i]  <= entry_push_data[31:16];
      end else if (i + 1 < ENTRY_SLOTS && extract) begin
        entry_offset[i] <= entry_offset[(i + 1) % ENTRY_SLOTS];
        entry_scale[i]  <= entry_scale[(i + 1) % ENTRY_SLOTS];
      end
    end
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (entry_push && entry_kept == 3'd0)
        head_coarse[quarter] <= entry_push_data[6:4];
      else if (extract)
        head_coarse[quarter] <= entry_offset[1][6:4];
    end
  end

  // OFFSET ORDER
  logic [15:0] last_offset;

  always_ff @(posedge clk) begin
    if (clear || start || segment_end)
      last_offset <= '0;
    else if (entry_push)
      last_offset <= entry_push_data[15:0];
  end

  always_ff @(posedge clk) begin
    if (clear)
      error_behind <= 1'b0;
    else
      error_behind <= entry_push & (entry_push_data[15:0] < last_offset);
  end

  // SEGMENT CHECKS
  // A segment must hold a whole number of rounds, at least one, and no more
  // chunks than the job still needs.
  logic [8:0] entries_unused;

  assign entries_unused = half_entries - entries_taken;

  always_ff @(posedge clk) begin
    if (clear)
      error_segment <= 1'b0;
    else
      error_segment <= running & (half_overflow[read_half]
                     | (complete & (half_entries == 9'd0))
                     | (complete & (half_entries[$clog2(LANES)-1:0] != '0))
                     | (17'(entries_unused) > chunks_left));
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (clear)
      chunks_zero <= 1'b1;
    else if (start)
      chunks_zero <= job_chunks == '0;
    else if (extract)
      chunks_zero <= chunks_left == 17'd1;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      running       <= 1'b0;
      read_half     <= 1'b0;
      entry_next    <= '0;
      entries_taken <= '0;
      word_next     <= '0;
      word_base     <= '0;
      entry_count   <= '0;
      word_count    <= '0;
      chunks_left   <= '0;
      lane          <= '0;
    end else if (start) begin
      running       <= 1'b1;
      entry_next    <= '0;
      entries_taken <= '0;
      word_next     <= '0;
      word_base     <= '0;
      entry_count   <= '0;
      word_count    <= '0;
      chunks_left   <= job_chunks;
      lane          <= '0;
    end else if (segment_end) begin
      running       <= ~chunks_zero;
      read_half     <= ~read_half;
      entry_next    <= '0;
      entries_taken <= '0;
      word_next     <= '0;
      word_base     <= '0;
      entry_count   <= '0;
      word_count    <= '0;
    end else begin
      if (entry_decide || entry_taken_early)
        entry_next <= entry_next + 9'd1;
      if (word_decide || word_taken_early)
        word_next <= word_next + 10'd1;
      entry_count <= entry_kept + 3'(entry_push);
      word_count  <= word_kept + 3'(word_push);
      word_base   <= word_base + 10'(word_pop);
      if (extract) begin
        entries_taken <= entries_taken + 9'd1;
        chunks_left   <= chunks_left - 17'd1;
        lane          <= (lane == 4'(LANES - 1)) ? 4'd0 : lane + 4'd1;
      end
    end
  end

  assign half_release = segment_end;
  assign release_half = read_half;
  assign done         = segment_end & chunks_zero;

  assign busy = running & (entry_decide | word_decide | entry_request | entry_sent | entry_landed
                         | entry_taken_early | word_taken_early
                         | word_request | word_sent | word_landed | extract | (word_pop != 2'd0)
                         | segment_end)
              | coarse_valid | (chunk_valid & chunk_ready[chunk_lane]);

endmodule
