// Smoke testbench of one slice: a short job streamed, decoded, multiplied and drained.
module gemv_slice_tb #(
  parameter int LANES          = 16,
  parameter int ROWS           = 32,    // local rows
  parameter int GROUPS         = 2,
  parameter int SEGMENT_ROUNDS = 1,
  parameter int WEIGHT_RANGE   = 3,    // weights are drawn from -WEIGHT_RANGE to WEIGHT_RANGE
  parameter int PHASES         = 15    // bit mask of the job sequence's phases to run
);

  localparam int BLOCKS = ROWS / LANES;
  localparam int ROUNDS = BLOCKS * GROUPS;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic          rst_n;
  logic          strm_valid;
  logic          strm_ready;
  logic [127:0]  strm_data;
  logic          strm_header;
  logic          strm_last;
  logic          tile_valid;
  logic          tile_ready;
  logic [127:0]  tile_data;
  logic          res_valid;
  logic          res_ready;
  logic [63:0]   res_data;
  logic          job_start;
  logic          job_abort;
  logic [8:0]    job_rows;
  logic [8:0]    job_groups;
  logic [63:0]   job_code_count;
  logic [63:0]   job_code_symbol;
  logic          job_alive;
  logic          job_mac;
  logic          job_done;
  logic          job_error;
  logic [2:0]    job_cause;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  gemv_slice #(.LANES(LANES)) u_slice (.*);

  // CODE
  int counts [8] = '{1, 1, 1, 0, 1, 2, 6, 4};
  int order  [16] = '{0, 1, 15, 2, 14, 3, 13, 4, 12, 5, 11, 6, 10, 7, 9, 8};
  int lengths [16];
  int codes   [16];

  task automatic set_code;
    int first;
    int position;
    first    = 0;
    position = 0;
    job_code_count  = '0;
    job_code_symbol = '0;
    for (int length = 1; length <= 8; length++) begin
      job_code_count[8*(length-1) +: 8] = 8'(counts[length-1]);
      for (int n = 0; n < counts[length-1]; n++) begin
        lengths[order[position]] = length;
        codes[order[position]]   = first + n;
        job_code_symbol[4*position +: 4] = 4'(order[position]);
        position++;
      end
      first = (first + counts[length-1]) << 1;
    end
  endtask

  // JOB DATA
  int          weight     [ROWS][32*GROUPS];
  int          activation [32*GROUPS][4];
  logic [15:0] scale      [ROWS][GROUPS];

  // Every scale lies in [1, 2), so a result is an integer over 128 that FP32
  // holds exactly, and only the final BF16 rounding is left.
  function automatic logic [15:0] to_bf16(input longint numerator);
    longint magnitude;
    longint kept;
    longint rest;
    longint half;
    int     top;
    if (numerator == 0)
      return 16'h0000;
    magnitude = (numerator < 0) ? -numerator : numerator;
    top = 0;
    while ((magnitude >> (top + 1)) != 0)
      top++;
    if (top >= 7) begin
      kept = magnitude >> (top - 7);
      rest = magnitude & ((64'd1 << (top - 7)) - 1);
      half = (top >= 8) ? (64'd1 << (top - 8)) : 0;
      if (top >= 8 && (rest > half || (rest == half && kept[0])))
        kept++;
      if (kept == 256) begin
        kept = 128;
        top++;
      end
    end else begin
      kept = magnitude << (7 - top);
    end
    return {numerator < 0, 8'(top - 7 + 127), 7'(kept)};
  endfunction

  // STREAM
  // Beats of each segment as half beats: {last, header, data}. A corrupt
  // stream puts the offset of chunk LANES/2 + 1 below that of chunk LANES/2,
  // which lies inside the first round at either LANES.
  logic [129:0] halves [$];
  logic         corrupt_offset;

  task automatic build_stream;
    for (int first_round = 0; first_round < ROUNDS; first_round += SEGMENT_ROUNDS) begin
      logic [31:0]  entries [$];
      logic         payload [$];
      int           starts  [$];
      int           beats_sent;
      int           payload_beats;
      logic [255:0] beat;
      for (int round = first_round; round < first_round + SEGMENT_ROUNDS; round++) begin
        int block;
        int group;
        block = round / GROUPS;
        group = round % GROUPS;
        for (int j = 0; j < LANES; j++) begin
          int row;
          row = block * LANES + j;
          starts.push_back(payload.size());
          if (corrupt_offset && entries.size() == LANES / 2 + 1)
            entries.push_back({scale[row][group], 16'(starts[LANES / 2] - 1)});
          else
            entries.push_back({scale[row][group], 16'(payload.size())});
          for (int k = 0; k < 32; k++) begin
            int symbol;
            symbol = weight[row][32*group + k] & 15;
            for (int b = lengths[symbol] - 1; b >= 0; b--)
              payload.push_back(codes[symbol][b]);
          end
        end
      end
      payload_beats = (payload.size() + 255) / 256;
      beats_sent = 0;
      // each header beat comes right before the payload beats holding the starts of its chunks
      for (int h = 0; h < entries.size() / 8; h++) begin
        for (int e = 0; e < 8; e++)
          beat[32*e +: 32] = entries[8*h + e];
        halves.push_back({1'b0, 1'b1, beat[127:0]});
        halves.push_back({1'b0, 1'b1, beat[255:128]});
        while (beats_sent < payload_beats && beats_sent * 256 <= starts[8*h + 7]) begin
          for (int i = 0; i < 256; i++)
            beat[i] = (256 * beats_sent + i < payload.size()) ? payload[256 * beats_sent + i] : 1'b0;
          halves.push_back({1'b0, 1'b0, beat[127:0]});
          halves.push_back({1'b0, 1'b0, beat[255:128]});
          beats_sent++;
        end
      end
      while (beats_sent < payload_beats) begin
        for (int i = 0; i < 256; i++)
          beat[i] = (256 * beats_sent + i < payload.size()) ? payload[256 * beats_sent + i] : 1'b0;
        halves.push_back({1'b0, 1'b0, beat[127:0]});
        halves.push_back({1'b0, 1'b0, beat[255:128]});
        beats_sent++;
      end
      halves[halves.size() - 1][129] = 1'b1;
    end
  endtask

  // STREAM DRIVER
  always @(posedge clk) begin
    if (strm_valid && strm_ready)
      void'(halves.pop_front());
  end

  always @(negedge clk) begin
    strm_valid  <= rst_n && halves.size() != 0;
    {strm_last, strm_header, strm_data} <= (halves.size() != 0) ? halves[0] : '0;
  end

  // TILE DRIVER
  // Tiles follow the rounds in order, each sent once tile_ready is seen.
  int tile_epoch;

  task automatic send_tiles;
    int epoch;
    epoch = tile_epoch;
    for (int round = 0; round < ROUNDS; round++) begin
      int group;
      group = round % GROUPS;
      @(negedge clk);
      while (!tile_ready && epoch == tile_epoch)
        @(negedge clk);
      if (epoch != tile_epoch)
        return;
      for (int i = 0; i < 8; i++) begin
        logic [127:0] word;
        if (epoch != tile_epoch)
          return;
        for (int kk = 0; kk < 4; kk++)
          for (int t = 0; t < 4; t++)
            word[32*kk + 8*t +: 8] = 8'(activation[32*group + 4*i + kk][t]);
        tile_valid = 1'b1;
        tile_data  = word;
        @(negedge clk);
      end
      tile_valid = 1'b0;
      repeat (3) @(negedge clk);
    end
  endtask

  // RESULTS
  int rows_seen;
  int errors;
  int mac_cycles;
  int first_mac;
  int last_mac;
  int cycle;

  always @(posedge clk)
    cycle <= cycle + 1;

  // PART CHECK
  // Each part on the internal interface carries the weights of its row and group.
  int parts_seen;

  always @(posedge clk) begin
    if (u_slice.mac_valid && checking && !corrupt_offset) begin
      int round;
      int group;
      round = parts_seen / 32;
      group = round % GROUPS;
      for (int l = 0; l < LANES; l++)
        if (u_slice.mac_weights[4*l +: 4] !== 4'(weight[u_slice.mac_row][32*group + LANES*u_slice.mac_part + l])) begin
          $display("part %0d row %0d part %0d lane %0d: %h, expected %h", parts_seen, u_slice.mac_row,
                   u_slice.mac_part, l, u_slice.mac_weights[4*l +: 4],
                   4'(weight[u_slice.mac_row][32*group + LANES*u_slice.mac_part + l]));
          errors++;
        end
      parts_seen++;
    end
  end

  always @(posedge clk) begin
    if (job_mac) begin
      if (mac_cycles == 0)
        first_mac = cycle;
      last_mac = cycle;
      mac_cycles++;
    end
    if (job_error && checking && !corrupt_offset) begin
      $error("job error, cause %0d", job_cause);
      errors++;
    end
    if (res_valid && res_ready && checking && !corrupt_offset) begin
      for (int t = 0; t < 4; t++) begin
        longint expected;
        expected = 0;
        for (int g = 0; g < GROUPS; g++) begin
          int sum;
          sum = 0;
          for (int k = 0; k < 32; k++)
            sum += weight[rows_seen][32*g + k] * activation[32*g + k][t];
          expected += longint'(sum) * (128 + scale[rows_seen][g][6:0]);
        end
        if (res_data[16*t +: 16] !== to_bf16(expected)) begin
          $error("row %0d token %0d: %h, expected %h (%0d / 128)", rows_seen, t, res_data[16*t +: 16],
                 to_bf16(expected), expected);
          errors++;
        end
      end
      rows_seen++;
    end
  end

  // JOB SEQUENCE
  int jobs_passed;
  int jobs_failed;
  int checking;

  task automatic prepare_job(input logic corrupt);
    for (int r = 0; r < ROWS; r++)
      for (int k = 0; k < 32 * GROUPS; k++)
        weight[r][k] = $urandom_range(0, 2 * WEIGHT_RANGE) - WEIGHT_RANGE;
    for (int k = 0; k < 32 * GROUPS; k++)
      for (int t = 0; t < 4; t++)
        activation[k][t] = $urandom_range(0, 254) - 127;
    for (int r = 0; r < ROWS; r++)
      for (int g = 0; g < GROUPS; g++)
        scale[r][g] = 16'h3f80 + 16'($urandom_range(0, 127));
    corrupt_offset = corrupt;
    build_stream();
  endtask

  task automatic start_job;
    rows_seen  = 0;
    parts_seen = 0;
    checking   = 1;
    @(negedge clk);
    job_start = 1'b1;
    @(negedge clk);
    job_start = 1'b0;
    fork
      send_tiles();
    join_none
  endtask

  task automatic finish_job(input string name, input int errors_before);
    int guard;
    logic done;
    guard = 0;
    done  = 1'b0;
    while (!done && guard < 40000) begin
      @(posedge clk);
      done = job_done;
      guard++;
    end
    if (!done || rows_seen != ROWS || errors != errors_before) begin
      $error("%s: %0d rows seen of %0d", name, rows_seen, ROWS);
      jobs_failed++;
    end else begin
      jobs_passed++;
    end
  endtask

  // Inputs change on the falling edge, clear of the rising edge that samples them.
  task automatic pulse_abort;
    @(negedge clk);
    job_abort = 1'b1;
    @(negedge clk);
    job_abort = 1'b0;
  endtask

  task automatic abandon_job;
    tile_epoch++;
    @(negedge clk);
    tile_valid = 1'b0;
    halves.delete();
    checking = 0;
  endtask

  initial begin
    int errors_before;
    int gated;
    int guard;
    cycle       = 0;
    errors      = 0;
    rows_seen   = 0;
    parts_seen  = 0;
    mac_cycles  = 0;
    jobs_passed = 0;
    jobs_failed = 0;
    checking    = 0;
    tile_epoch  = 0;
    corrupt_offset = 1'b0;
    rst_n      = 1'b0;
    tile_valid = 1'b0;
    tile_data  = '0;
    res_ready  = 1'b1;
    job_start  = 1'b0;
    job_abort  = 1'b0;
    job_rows   = 9'(ROWS);
    job_groups = 9'(GROUPS);
    scan_en    = 1'b0;
    scan_in    = '0;
    set_code();

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    while (!job_alive)
      @(posedge clk);
    repeat (3) @(posedge clk);

    // a job whose stream arrives with the start, with its rate
    prepare_job(1'b0);
    errors_before = errors;
    start_job();
    finish_job("first job", errors_before);
    $display("MAC cycles %0d over a window of %0d cycles", mac_cycles, last_mac - first_mac + 1);

    // idle with the next job's stream held back: the root gate must close
    repeat (20) @(posedge clk);
    gated = 0;
    for (int n = 0; n < 50; n++) begin
      @(posedge clk);
      gated += !u_slice.root_enable;
    end
    if (gated != 50) begin
      $error("root gate open for %0d idle cycles", 50 - gated);
      jobs_failed++;
    end else begin
      jobs_passed++;
    end

    // the next job's stream before its start, then the start
    prepare_job(1'b0);
    repeat (200) @(posedge clk);
    errors_before = errors;
    start_job();
    finish_job("stream before start", errors_before);

    // an offset behind the one before it
    if (PHASES[2]) begin
    prepare_job(1'b1);
    start_job();
    guard = 0;
    while (!job_error && guard < 5000) begin
      @(posedge clk);
      guard++;
    end
    if (!job_error || job_cause != 3'd4) begin
      $error("offset behind: error %b cause %0d", job_error, job_cause);
      jobs_failed++;
    end else begin
      jobs_passed++;
    end
    errors = 0;
    abandon_job();
    pulse_abort();
    repeat (10) @(posedge clk);
    end

    // an abort in the middle of a job, then a whole job
    prepare_job(1'b0);
    start_job();
    repeat (150) @(posedge clk);
    abandon_job();
    pulse_abort();
    @(posedge clk);
    @(posedge clk);
    if (res_valid) begin
      $error("result row offered after the abort");
      jobs_failed++;
    end
    repeat (10) @(posedge clk);
    prepare_job(1'b0);
    errors_before = errors;
    start_job();
    finish_job("job after an abort", errors_before);

    $display("%0d passed, %0d failed", jobs_passed, jobs_failed);
    $finish;
  end

endmodule
