// Stream port of the slice, its half-beat FIFO and the writes into the two buffer halves.
module stream_input #(
  parameter int DEPTH = 4
) (
  input  logic              clk,          // gated root clock
  input  logic              clk_free,     // ungated slice clock
  input  logic              clear,
  input  logic              job_abort,    // slice pin, a cycle ahead of clear
  input  logic              root_enable,  // the root gate passes the edge that ends this cycle
  input  logic              scan_en,

  // stream port
  input  logic              strm_valid,
  output logic              strm_ready,
  input  logic [127:0]      strm_data,
  input  logic              strm_header,
  input  logic              strm_last,

  // payload writes
  output logic              word_write,
  output logic              word_write_half,
  output logic [7:0]        word_write_addr,
  output logic [127:0]      word_write_data,
  input  logic              word_write_ready,

  // header entry writes
  output logic              entry_write,
  output logic              entry_write_half,
  output logic [7:0]        entry_write_addr,
  output logic [31:0]       entry_write_data,
  input  logic              entry_write_ready,

  // fill state of the two halves
  output logic [1:0][8:0]   entries_written,
  output logic [1:0][8:0]   words_written,
  output logic [1:0]        half_complete,
  output logic [1:0]        half_overflow,
  input  logic              half_release,
  input  logic              release_half,

  // a half beat waits that can move
  output logic              pending
);

  localparam int POINTER = $clog2(DEPTH);

  // FIFO CONTROL
  // Pointers and valid count run on the ungated clock, so a half beat is
  // taken while the root gate is closed. A pop counts only in a cycle whose
  // edge reaches the gated logic that consumes the half. The ready falls
  // straight from the job_abort pin, because a half taken in the next cycle
  // would meet the abort's clear and be lost.
  logic [POINTER-1:0] head;
  logic [POINTER-1:0] tail;
  logic [POINTER:0]   count;
  logic               push;
  logic               pop_request;
  logic               pop;
  logic [POINTER:0]   count_next;

  assign push       = strm_valid & strm_ready;
  assign pop        = pop_request & root_enable;
  assign count_next = count + (POINTER+1)'(push) - (POINTER+1)'(pop);

  always_ff @(posedge clk_free) begin
    if (clear) begin
      head       <= '0;
      tail       <= '0;
      count      <= '0;
      strm_ready <= 1'b0;
    end else begin
      if (push)
        tail <= (tail == POINTER'(DEPTH - 1)) ? '0 : tail + 1'b1;
      if (pop)
        head <= (head == POINTER'(DEPTH - 1)) ? '0 : head + 1'b1;
      count      <= count_next;
      strm_ready <= (count_next < (POINTER+1)'(DEPTH)) & ~job_abort;
    end
  end

  // FIFO ENTRIES
  // Each entry has its own clock gate, opened only for the half beat that writes it.
  logic [129:0] entry_word [DEPTH];

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic         slot_clk;
    logic [129:0] word;

    clock_gate u_slot_gate (
      .clk       (clk_free),
      .enable    (push && (tail == POINTER'(slot))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk)
      word <= {strm_last, strm_header, strm_data};

    assign entry_word[slot] = word;
  end

  logic         head_valid;
  logic [127:0] head_data;
  logic         head_header;
  logic         head_last;

  assign head_valid  = count != '0;
  assign head_data   = entry_word[head][127:0];
  assign head_header = entry_word[head][128];
  assign head_last   = entry_word[head][129];

  // HALF STATE
  // A half is closed from the dispatch of its segment's last half beat until
  // the fetch releases it, and complete once its header writes have ended too.
  logic       write_half;
  logic [1:0] closed;
  logic [8:0] fill_words;   // words_written of the half being filled

  // HEADER STAGE
  // A header half beat waits here while its four entries are written, and
  // the next header half beat waits behind it, so payload half beats after a
  // whole header beat go on to the stream buffer. The second register is
  // needed because fetch reads take priority on the chunk table, which can
  // stretch a header beat's eight writes to 16 cycles at full rate.
  logic         stage_valid;
  logic         stage_half;
  logic [127:0] stage_data;
  logic [1:0]   stage_entry;
  logic         stage_done;
  logic         stage_full;     // the half already holds 256 entries
  logic         queued_valid;
  logic         queued_half;
  logic [127:0] queued_data;

  assign stage_full       = entries_written[stage_half][8];
  assign entry_write      = stage_valid & ~stage_full;
  assign entry_write_half = stage_half;
  assign entry_write_addr = entries_written[stage_half][7:0];
  assign entry_write_data = stage_data[32*stage_entry +: 32];
  assign stage_done       = stage_valid & (stage_full | entry_write_ready) & (stage_entry == 2'd3);

  // DISPATCH
  logic blocked;
  logic word_full;
  logic to_stage;

  assign blocked   = closed[write_half];
  assign word_full = fill_words[8];
  assign to_stage  = head_valid & ~blocked & head_header & (~queued_valid | stage_done);

  assign word_write      = head_valid & ~blocked & ~head_header & ~word_full;
  assign word_write_half = write_half;
  assign word_write_addr = fill_words[7:0];
  assign word_write_data = head_data;

  assign pop_request = to_stage
                     | (head_valid & ~blocked & ~head_header & (word_full | word_write_ready));

  // STAGE LOADING
  logic stage_load;
  logic queued_load;

  assign stage_load  = (~stage_valid | stage_done) & (queued_valid | to_stage);
  assign queued_load = to_stage & (queued_valid | (stage_valid & ~stage_done));

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_data <= queued_valid ? queued_data : head_data;
      stage_half <= queued_valid ? queued_half : write_half;
    end
  end

  always_ff @(posedge clk) begin
    if (queued_load) begin
      queued_data <= head_data;
      queued_half <= write_half;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      stage_valid <= 1'b0;
      stage_entry <= '0;
    end else if (stage_load) begin
      stage_valid <= 1'b1;
      stage_entry <= '0;
    end else if (stage_valid && (stage_full || entry_write_ready)) begin
      stage_valid <= stage_entry != 2'd3;
      stage_entry <= stage_entry + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear)
      queued_valid <= 1'b0;
    else if (queued_load)
      queued_valid <= 1'b1;
    else if (stage_load)
      queued_valid <= 1'b0;
  end

  // FILL ADDRESS
  // The write address has a register of its own instead of a select between
  // the two halves' counts, because it feeds the fetch's comparison for taking
  // a word from the write in the same cycle. A half that becomes the one being
  // filled holds no words, since it is either released already or blocked
  // until its release clears it.
  always_ff @(posedge clk) begin
    if (clear || (pop && head_last))
      fill_words <= '0;
    else if (word_write && word_write_ready)
      fill_words <= fill_words + 9'd1;
  end

  // COUNTS
  always_ff @(posedge clk) begin
    if (clear) begin
      write_half      <= 1'b0;
      closed          <= '0;
      half_complete   <= '0;
      half_overflow   <= '0;
      entries_written <= '0;
      words_written   <= '0;
    end else begin
      if (pop && head_last)
        write_half <= ~write_half;
      for (int half = 0; half < 2; half++) begin
        logic here;
        here = write_half == 1'(half);
        if (half_release && release_half == 1'(half)) begin
          closed[half]          <= 1'b0;
          half_complete[half]   <= 1'b0;
          half_overflow[half]   <= 1'b0;
          entries_written[half] <= '0;
          words_written[half]   <= '0;
        end else begin
          if (pop && head_last && here)
            closed[half] <= 1'b1;
          if (closed[half] && !(stage_valid && stage_half == 1'(half))
              && !(queued_valid && queued_half == 1'(half)))
            half_complete[half] <= 1'b1;
          if (here && word_write && word_write_ready)
            words_written[half] <= words_written[half] + 9'd1;
          if (stage_half == 1'(half) && entry_write && entry_write_ready)
            entries_written[half] <= entries_written[half] + 9'd1;
          if ((here && pop && !head_header && word_full)
              || (stage_half == 1'(half) && stage_valid && stage_full))
            half_overflow[half] <= 1'b1;
        end
      end
    end
  end

  assign pending = (head_valid & ~blocked) | stage_valid | queued_valid | |(closed & ~half_complete);

endmodule
