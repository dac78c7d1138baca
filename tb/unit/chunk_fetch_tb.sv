// Unit testbench of the chunk fetch against a behavioural model of the two buffer halves.
module chunk_fetch_tb;

  localparam int LANES = 16;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic               clear;
  logic               start;
  logic [16:0]        job_chunks;
  logic [1:0][8:0]    entries_written;
  logic [1:0][8:0]    words_written;
  logic [1:0]         half_complete;
  logic [1:0]         half_overflow;
  logic               half_release;
  logic               release_half;
  logic               entry_read;
  logic               entry_half;
  logic [7:0]         entry_addr;
  logic [31:0]        entry_data;
  logic               word_read;
  logic               word_half;
  logic [7:0]         word_addr;
  logic [127:0]       word_data;
  logic               chunk_valid;
  logic [3:0]         chunk_lane;
  logic [255:0]       chunk_bits;
  logic [15:0]        chunk_scale;
  logic [LANES-1:0]   chunk_ready;
  logic               entry_snoop;
  logic               entry_snoop_half;
  logic [7:0]         entry_snoop_addr;
  logic [31:0]        entry_snoop_data;
  logic               word_snoop;
  logic               word_snoop_half;
  logic [7:0]         word_snoop_addr;
  logic [127:0]       word_snoop_data;
  logic               busy;
  logic               done;
  logic               error_behind;
  logic               error_segment;

  chunk_fetch #(.LANES(LANES)) u_fetch (.*);

  // HALVES
  logic [31:0]  entry_memory [2][256];
  logic [127:0] word_memory  [2][256];
  logic [31:0]  entry_out;
  logic [127:0] word_out;

  always @(posedge clk) begin
    entry_out  <= entry_read ? entry_memory[entry_half][entry_addr] : 'x;
    word_out   <= word_read ? word_memory[word_half][word_addr] : 'x;
    entry_data <= entry_out;
    word_data  <= word_out;
  end

  // SEGMENTS
  // Each segment is a list of chunk lengths; its payload bits are random.
  typedef struct {
    int           count;
    int           offset [256];
    logic [15:0]  scale  [256];
    int           payload_bits;
    logic [127:0] words  [256];
    int           word_total;
  } segment_t;

  segment_t     segments [$];
  logic [255:0] expected_bits  [$];
  logic [15:0]  expected_scale [$];
  int           next_fill;
  int           delivered;
  int           errors;
  int           behind_seen;
  int           segment_errors_seen;
  int           checking;
  int           entries_snooped;
  int           words_snooped;
  int           write_rate;     // percent chance of a write per cycle and kind
  int           ready_rate;     // percent chance that a lane is ready

  function automatic segment_t make_segment(input int count, input int min_bits, input int max_bits,
                                            input int full);
    segment_t segment;
    int       position;
    position = 0;
    segment.count = count;
    for (int n = 0; n < count; n++) begin
      int length;
      length = full ? 128 : $urandom_range(min_bits, max_bits);
      segment.offset[n] = position;
      segment.scale[n]  = 16'($urandom);
      position += length;
    end
    segment.payload_bits = position;
    segment.word_total   = (position + 255) / 256 * 2;
    for (int w = 0; w < 256; w++)
      segment.words[w] = {$urandom, $urandom, $urandom, $urandom};
    for (int n = 0; n < count; n++) begin
      logic [255:0] bits;
      for (int i = 0; i < 256; i++) begin
        int bit_index;
        bit_index = segment.offset[n] + i;
        bits[i] = (bit_index < segment.word_total * 128) ? segment.words[bit_index / 128][bit_index % 128] : 1'b0;
      end
      expected_bits.push_back(bits);
      expected_scale.push_back(segment.scale[n]);
    end
    return segment;
  endfunction

  // WRITER
  // Fills each half in turn with random pacing, entries and words side by
  // side. A write is shown on the snoop inputs in the cycle before its count
  // rises, as the stream input does.
  task automatic fill_segments;
    while (next_fill < segments.size()) begin
      int half;
      int entries;
      int words;
      segment_t segment;
      half    = next_fill % 2;
      segment = segments[next_fill];
      while (half_complete[half] || entries_written[half] != 0 || words_written[half] != 0)
        @(posedge clk);
      entries = 0;
      words   = 0;
      while (entries < segment.count || words < segment.word_total) begin
        logic write_entry;
        logic write_word;
        write_entry = entries < segment.count && $urandom_range(0, 99) < write_rate;
        write_word  = words < segment.word_total && $urandom_range(0, 99) < write_rate;
        entry_snoop      <= write_entry;
        entry_snoop_half <= 1'(half);
        entry_snoop_addr <= 8'(entries);
        entry_snoop_data <= {segment.scale[entries % 256], 16'(segment.offset[entries % 256])};
        word_snoop       <= write_word;
        word_snoop_half  <= 1'(half);
        word_snoop_addr  <= 8'(words);
        word_snoop_data  <= segment.words[words % 256];
        @(posedge clk);
        entry_snoop <= 1'b0;
        word_snoop  <= 1'b0;
        if (write_entry) begin
          entry_memory[half][entries] = {segment.scale[entries], 16'(segment.offset[entries])};
          entries++;
          entries_written[half] <= 9'(entries);
        end
        if (write_word) begin
          word_memory[half][words] = segment.words[words];
          words++;
          words_written[half] <= 9'(words);
        end
      end
      half_complete[half] <= 1'b1;
      @(posedge clk);
      next_fill++;
    end
  endtask

  always @(posedge clk) begin
    if (half_release) begin
      half_complete[release_half]   <= 1'b0;
      entries_written[release_half] <= '0;
      words_written[release_half]   <= '0;
    end
  end

  // DECODER SIDE
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      chunk_ready[lane] <= $urandom_range(0, 99) < ready_rate;
    if (chunk_valid && chunk_ready[chunk_lane] && checking) begin
      if (expected_bits.size() == 0) begin
        $error("chunk with none expected");
        errors++;
      end else begin
        if (chunk_bits !== expected_bits[0] || chunk_scale !== expected_scale[0]
            || chunk_lane !== 4'(delivered % LANES)) begin
          $error("chunk %0d: lane %0d scale %h bits %h, expected scale %h bits %h", delivered, chunk_lane,
                 chunk_scale, chunk_bits, expected_scale[0], expected_bits[0]);
          errors++;
        end
        void'(expected_bits.pop_front());
        void'(expected_scale.pop_front());
      end
      delivered++;
    end
    if (u_fetch.entry_taken_early)
      entries_snooped++;
    if (u_fetch.word_taken_early)
      words_snooped++;
    if (error_behind)
      behind_seen++;
    if (error_segment)
      segment_errors_seen++;
  end

  task automatic run_job(input int chunks, input int limit);
    int guard;
    start      <= 1'b1;
    job_chunks <= 17'(chunks);
    @(posedge clk);
    start <= 1'b0;
    guard = 0;
    fork
      fill_segments();
      while (expected_bits.size() != 0 && guard < limit) begin
        @(posedge clk);
        guard++;
      end
    join
  endtask

  task automatic reset_all;
    clear <= 1'b1;
    segments.delete();
    expected_bits.delete();
    expected_scale.delete();
    next_fill = 0;
    delivered = 0;
    entries_written <= '0;
    words_written   <= '0;
    half_complete   <= '0;
    repeat (3) @(posedge clk);
    clear <= 1'b0;
    @(posedge clk);
  endtask

  int checks;
  int cycles;

  initial begin
    clear         = 1'b1;
    start         = 1'b0;
    job_chunks    = '0;
    half_overflow = '0;
    errors        = 0;
    checks        = 0;
    behind_seen   = 0;
    segment_errors_seen = 0;
    chunk_ready   = '0;
    checking      = 1;
    entries_snooped = 0;
    words_snooped   = 0;
    entry_snoop   = 1'b0;
    word_snoop    = 1'b0;

    // chunks of 32 to 256 bits over four segments, slow writer
    reset_all();
    write_rate = 40;
    ready_rate = 50;
    for (int s = 0; s < 4; s++)
      segments.push_back(make_segment(16 * (s + 1), 32, 256, 0));
    run_job(160, 20000);
    checks++;
    if (expected_bits.size() != 0 || delivered != 160) begin
      $error("mixed segments: %0d chunks delivered", delivered);
      errors++;
    end

    // a completely full segment, 256 chunks of 128 bits, then a short one
    reset_all();
    write_rate = 100;
    ready_rate = 100;
    segments.push_back(make_segment(256, 0, 0, 1));
    segments.push_back(make_segment(16, 200, 256, 0));
    run_job(272, 20000);
    checks++;
    if (expected_bits.size() != 0 || delivered != 272) begin
      $error("full segment: %0d chunks delivered", delivered);
      errors++;
    end

    // rate with 256-bit chunks and the buffers already written
    reset_all();
    write_rate = 100;
    ready_rate = 100;
    segments.push_back(make_segment(64, 256, 256, 0));
    segments.push_back(make_segment(64, 256, 256, 0));
    cycles = 0;
    fork
      run_job(128, 20000);
      while (expected_bits.size() != 0) begin
        @(posedge clk);
        cycles++;
      end
    join
    checks++;
    $display("256-bit chunks: 128 chunks in %0d cycles", cycles);
    if (cycles > 128 * 2 + 40) begin
      $error("256-bit chunks too slow: %0d cycles", cycles);
      errors++;
    end

    // rate with 128-bit chunks in one-round segments
    reset_all();
    for (int s = 0; s < 8; s++)
      segments.push_back(make_segment(16, 128, 128, 0));
    cycles = 0;
    fork
      run_job(128, 20000);
      while (expected_bits.size() != 0) begin
        @(posedge clk);
        cycles++;
      end
    join
    checks++;
    $display("128-bit chunks in one-round segments: 128 chunks in %0d cycles", cycles);
    if (expected_bits.size() != 0) begin
      $error("one-round segments incomplete");
      errors++;
    end

    // an offset behind the one before it
    reset_all();
    checking = 0;
    segments.push_back(make_segment(16, 64, 64, 0));
    segments[0].offset[9] = segments[0].offset[8] - 40;
    expected_bits.delete();
    run_job(16, 400);
    repeat (100) @(posedge clk);
    checks++;
    if (behind_seen == 0) begin
      $error("offset behind the window was not flagged");
      errors++;
    end

    // a segment of 8 chunks, not a whole round
    reset_all();
    expected_bits.delete();
    segments.push_back(make_segment(8, 64, 64, 0));
    expected_bits.delete();
    run_job(16, 400);
    repeat (100) @(posedge clk);
    checks++;
    if (segment_errors_seen == 0) begin
      $error("segment of half a round was not flagged");
      errors++;
    end

    // a segment with more chunks than the job has left
    reset_all();
    segment_errors_seen = 0;
    segments.push_back(make_segment(32, 64, 64, 0));
    expected_bits.delete();
    run_job(16, 400);
    repeat (100) @(posedge clk);
    checks++;
    if (segment_errors_seen == 0) begin
      $error("segment longer than the job was not flagged");
      errors++;
    end

    $display("taken from writes: %0d entries, %0d words", entries_snooped, words_snooped);
    checks++;
    if (entries_snooped == 0 || words_snooped == 0) begin
      $error("no entry or word was taken from a write");
      errors++;
    end
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
