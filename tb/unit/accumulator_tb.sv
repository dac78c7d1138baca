// Runs jobs through the whole back end (tile, MAC array, group scaling, accumulator) and checks every row.
module accumulator_tb #(
  parameter int LANES = 16
);

  localparam int PARTS = 32 / LANES;

  // CLOCKS AND RESET
  logic clk_free = 1'b0;
  logic clk;
  logic gate_enable;
  logic gate_latch;
  logic rst_n;

  always #1 clk_free = ~clk_free;

  always @(clk_free or gate_enable)
    if (!clk_free)
      gate_latch = gate_enable;

  assign clk = clk_free & gate_latch;

  // DESIGN
  logic                  job_abort;
  logic                  tile_valid;
  logic [127:0]          tile_data;
  logic                  tile_ready;
  logic                  mac_valid;
  logic [4*LANES-1:0]    mac_weights;
  logic [1:0]            mac_part;
  logic [7:0]            mac_row;
  logic [15:0]           mac_scale;
  logic                  mac_first_group;
  logic                  mac_last_group;
  logic                  mac_round_last;
  logic                  mac_job_last;
  logic                  next_first_group;
  logic                  tile_present;
  logic                  back_ready;
  logic                  back_idle;
  logic                  back_done;
  logic                  res_valid;
  logic                  res_ready;
  logic [63:0]           res_data;
  logic [32*LANES-1:0]   act_data;
  logic                  sum_valid;
  logic [67:0]           sum_data;
  logic [7:0]            sum_row;
  logic [15:0]           sum_scale;
  logic                  sum_first_group;
  logic                  sum_last_group;
  logic                  sum_job_last;
  logic                  mac_busy;
  logic                  chunk_valid;
  logic [7:0]            chunk_row;
  logic                  chunk_first_group;
  logic                  chunk_last_group;
  logic                  chunk_job_last;
  logic [127:0]          product_data;
  logic                  scale_busy;

  activation_tile #(.LANES(LANES)) u_tile (
    .clk            (clk),
    .clk_free       (clk_free),
    .rst_n          (rst_n),
    .job_abort      (job_abort),
    .scan_en        (1'b0),
    .tile_valid     (tile_valid),
    .tile_data      (tile_data),
    .tile_ready     (tile_ready),
    .mac_valid      (mac_valid),
    .mac_part       (mac_part),
    .mac_round_last (mac_round_last),
    .tile_present   (tile_present),
    .act_data       (act_data)
  );

  mac_array #(.LANES(LANES)) u_mac (
    .clk             (clk),
    .rst_n           (rst_n),
    .job_abort       (job_abort),
    .mac_valid       (mac_valid),
    .mac_weights     (mac_weights),
    .mac_part        (mac_part),
    .mac_row         (mac_row),
    .mac_scale       (mac_scale),
    .mac_first_group (mac_first_group),
    .mac_last_group  (mac_last_group),
    .mac_job_last    (mac_job_last),
    .act_data        (act_data),
    .sum_valid       (sum_valid),
    .sum_data        (sum_data),
    .sum_row         (sum_row),
    .sum_scale       (sum_scale),
    .sum_first_group (sum_first_group),
    .sum_last_group  (sum_last_group),
    .sum_job_last    (sum_job_last),
    .mac_busy        (mac_busy)
  );

  group_scale u_scale (
    .clk               (clk),
    .rst_n             (rst_n),
    .job_abort         (job_abort),
    .sum_valid         (sum_valid),
    .sum_data          (sum_data),
    .sum_row           (sum_row),
    .sum_scale         (sum_scale),
    .sum_first_group   (sum_first_group),
    .sum_last_group    (sum_last_group),
    .sum_job_last      (sum_job_last),
    .mac_busy          (mac_busy),
    .chunk_valid       (chunk_valid),
    .chunk_row         (chunk_row),
    .chunk_first_group (chunk_first_group),
    .chunk_last_group  (chunk_last_group),
    .chunk_job_last    (chunk_job_last),
    .product_data      (product_data),
    .scale_busy        (scale_busy)
  );

  accumulator u_accumulator (
    .clk               (clk),
    .clk_free          (clk_free),
    .rst_n             (rst_n),
    .job_abort         (job_abort),
    .chunk_valid       (chunk_valid),
    .chunk_row         (chunk_row),
    .chunk_first_group (chunk_first_group),
    .chunk_last_group  (chunk_last_group),
    .chunk_job_last    (chunk_job_last),
    .product_data      (product_data),
    .scale_busy        (scale_busy),
    .next_first_group  (next_first_group),
    .back_ready        (back_ready),
    .back_idle         (back_idle),
    .back_done         (back_done),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_data          (res_data)
  );

  // JOB FILE
  // Per job: abort point, rows and groups, then the tiles, the chunks in
  // round order and the expected rows.
  typedef struct {
    int           abort_after;
    int           rows;
    int           groups;
    logic [127:0] tiles [$];
    logic [7:0]   chunk_row [$];
    logic [15:0]  chunk_scale [$];
    logic [127:0] chunk_weights [$];
    logic [63:0]  expected [$];
  } job_t;

  job_t jobs [$];

  task automatic read_jobs(input string path);
    int file;
    int count;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    void'($fscanf(file, "%h\n", count));
    for (int n = 0; n < count; n++) begin
      job_t job;
      logic [127:0] word;
      logic [7:0]   row;
      logic [15:0]  scale;
      logic [63:0]  expected;
      void'($fscanf(file, "%h %h %h\n", job.abort_after, job.rows, job.groups));
      for (int i = 0; i < 8 * job.groups; i++) begin
        void'($fscanf(file, "%h\n", word));
        job.tiles.push_back(word);
      end
      for (int i = 0; i < job.rows * job.groups; i++) begin
        void'($fscanf(file, "%h %h %h\n", row, scale, word));
        job.chunk_row.push_back(row);
        job.chunk_scale.push_back(scale);
        job.chunk_weights.push_back(word);
      end
      for (int i = 0; i < job.rows; i++) begin
        void'($fscanf(file, "%h\n", expected));
        job.expected.push_back(expected);
      end
      jobs.push_back(job);
    end
    $fclose(file);
    if (jobs.size() == 0)
      $fatal(1, "no jobs in %s", path);
  endtask

  // SHARED STATE
  int  errors = 0;
  int  rows_checked = 0;
  int  jobs_done = 0;
  int  current_job = -1;
  int  next_result = 0;
  bit  front_active = 1'b0;
  bit  force_clock = 1'b0;
  bit  tiles_stop = 1'b0;
  int  abort_cycle = -100;
  int  cycle = 0;
  bit  expect_done = 1'b0;

  always @(posedge clk_free)
    cycle <= cycle + 1;

  always @(posedge clk_free) begin
    if (!rst_n)
      gate_enable <= 1'b1;
    else
      gate_enable <= !back_idle || front_active || force_clock;
  end

  initial begin
    forever begin
      repeat ($urandom_range(20, 200)) @(negedge clk_free);
      force_clock = $urandom_range(0, 3) == 0;
    end
  end

  // TILE BROADCAST
  // Sends the job's tiles, one a round, whenever tile_ready is seen high, and
  // looks again only three cycles after the last beat.
  logic [127:0] tile_queue [$];

  initial begin
    tile_valid = 1'b0;
    tile_data  = 'x;
    forever begin
      @(posedge clk_free);
      if (tile_ready && tile_queue.size() >= 8 && !tiles_stop && !job_abort) begin
        @(negedge clk_free);
        for (int beat = 0; beat < 8; beat++) begin
          if (tiles_stop)
            break;
          tile_valid = 1'b1;
          tile_data  = tile_queue.pop_front();
          @(negedge clk_free);
        end
        tile_valid = 1'b0;
        tile_data  = 'x;
        repeat ($urandom_range(3, 6)) @(negedge clk_free);
      end
    end
  end

  // RESULT SINK
  initial begin
    res_ready = 1'b0;
    forever begin
      @(negedge clk_free);
      case ($urandom_range(0, 99))
        0: begin
          res_ready = 1'b0;
          repeat ($urandom_range(50, 400)) @(negedge clk_free);
        end
        1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12:
          res_ready = 1'b0;
        default:
          res_ready = 1'b1;
      endcase
    end
  end

  always @(posedge clk_free) begin
    if (rst_n && cycle > abort_cycle + 1) begin
      if (back_done) begin
        if (!expect_done) begin
          errors++;
          $display("back_done without the last row at cycle %0d", cycle);
        end
        expect_done = 1'b0;
        jobs_done++;
      end else if (expect_done) begin
        errors++;
        $display("no back_done right after the last row");
        expect_done = 1'b0;
      end
      if (res_valid && res_ready) begin
        if (current_job < 0 || next_result >= jobs[current_job].rows) begin
          errors++;
          $display("unexpected row %h at cycle %0d", res_data, cycle);
        end else begin
          if (res_data !== jobs[current_job].expected[next_result]) begin
            errors++;
            if (errors <= 20)
              $display("job %0d row %0d: got %h, expected %h", current_job, next_result, res_data,
                       jobs[current_job].expected[next_result]);
          end
          rows_checked++;
          next_result++;
          if (next_result == jobs[current_job].rows)
            expect_done = 1'b1;
        end
      end
    end
  end

  // PROPERTIES
  // The tile room may not be shown for more tiles than the two slots hold.
  int tiles_in_slice = 0;
  int beat_count_seen = 0;

  always @(posedge clk_free) begin
    if (!rst_n || job_abort) begin
      tiles_in_slice  <= 0;
      beat_count_seen <= 0;
    end else begin
      if (tile_valid) begin
        beat_count_seen <= (beat_count_seen + 1) % 8;
        if (beat_count_seen == 0) begin
          tiles_in_slice <= tiles_in_slice + 1 - (mac_valid && mac_round_last && gate_latch ? 1 : 0);
          if (tiles_in_slice >= 2) begin
            errors++;
            $display("a tile started with both slots taken at cycle %0d", cycle);
          end
        end else if (mac_valid && mac_round_last && gate_latch)
          tiles_in_slice <= tiles_in_slice - 1;
      end else if (mac_valid && mac_round_last && gate_latch)
        tiles_in_slice <= tiles_in_slice - 1;
    end
  end

  // tile_present may be high only while a whole tile, loaded two cycles or
  // more ago, is left for a round that has not started. A part in this cycle
  // has started its round.
  int  tiles_loaded = 0;
  int  tiles_loaded_seen [2] = '{0, 0};
  int  rounds_started = 0;
  int  tile_beats = 0;
  bit  round_first_part = 1'b0;

  always @(posedge clk_free) begin
    int started_now;
    if (!rst_n || job_abort) begin
      tiles_loaded      = 0;
      tiles_loaded_seen = '{0, 0};
      rounds_started    = 0;
      tile_beats        = 0;
    end else begin
      started_now = rounds_started + ((mac_valid && round_first_part && gate_latch) ? 1 : 0);
      if (tile_present && tiles_loaded_seen[0] - started_now < 1) begin
        errors++;
        $display("tile_present without a tile at cycle %0d", cycle);
      end
      rounds_started       = started_now;
      tiles_loaded_seen[1] = tiles_loaded_seen[0];
      tiles_loaded_seen[0] = tiles_loaded;
      if (tile_valid) begin
        tile_beats++;
        if (tile_beats % 8 == 0)
          tiles_loaded++;
      end
    end
  end

  // Control outputs are never unknown once reset has been applied.
  bit reset_seen = 1'b0;

  always @(posedge clk_free) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (reset_seen && rst_n
        && $isunknown({tile_ready, tile_present, back_ready, back_idle, back_done, res_valid})) begin
      errors++;
      $display("unknown control output at cycle %0d", cycle);
    end
    if (reset_seen && rst_n && res_valid && $isunknown(res_data)) begin
      errors++;
      $display("unknown row offered at cycle %0d", cycle);
    end
  end

  // SCENARIO COUNTS
  int back_to_back = 0;
  int beats_while_stopped = 0;
  int held_chunks = 0;
  int direct_chunks = 0;
  int drain_waits = 0;
  int aborts_while_stopped = 0;
  logic last_part_seen = 1'b0;

  always @(posedge clk_free) begin
    if (rst_n) begin
      if (mac_valid && gate_latch && last_part_seen && mac_part == 2'd0)
        back_to_back++;
      last_part_seen <= mac_valid && mac_round_last && gate_latch;
      if (tile_valid && !gate_latch)
        beats_while_stopped++;
      if (gate_latch && u_scale.hold_valid)
        held_chunks++;
      if (gate_latch && u_scale.sum_valid && !u_scale.odd_slot)
        direct_chunks++;
      if (gate_latch && u_accumulator.drain_pending && u_accumulator.stage_valid[1] && !u_accumulator.credit_free)
        drain_waits++;
      if (job_abort && !gate_latch)
        aborts_while_stopped++;
    end
  end

  // FRONT END
  // A round may follow the last part of the one before directly when
  // tile_present and back_ready were high in the cycle of that part.
  bit next_round_ok = 1'b0;

  task automatic tick();
    @(negedge clk_free);
  endtask

  task automatic present_round(input int job_index, input int round, input int part_limit);
    int first_chunk;
    first_chunk = round * LANES;
    for (int j = 0; j < LANES; j++) begin
      for (int p = 0; p < PARTS; p++) begin
        int chunk;
        int group;
        if (j * PARTS + p >= part_limit)
          return;
        chunk = first_chunk + j;
        group = round % jobs[job_index].groups;
        mac_valid       = 1'b1;
        round_first_part = (j == 0) && (p == 0);
        mac_weights     = jobs[job_index].chunk_weights[chunk][4*LANES*p +: 4*LANES];
        mac_part        = 2'(p);
        mac_row         = jobs[job_index].chunk_row[chunk];
        mac_scale       = jobs[job_index].chunk_scale[chunk];
        mac_first_group = group == 0;
        mac_last_group  = group == jobs[job_index].groups - 1;
        mac_round_last  = (j == LANES - 1) && (p == PARTS - 1);
        mac_job_last    = mac_round_last && (round == jobs[job_index].rows / LANES * jobs[job_index].groups - 1);
        @(posedge clk_free);
        if (mac_round_last)
          next_round_ok = tile_present && back_ready;
        @(negedge clk_free);
      end
    end
  endtask

  task automatic idle_parts();
    mac_valid      = 1'b0;
    mac_round_last = 1'b0;
    mac_weights    = 'x;
    mac_part       = 'x;
    mac_row        = 'x;
  endtask

  // Waits with the parts idle until the next round may start, sleeping now
  // and then so that the root clock stops.
  task automatic wait_for_start(input bit job_first, input bit first_group);
    next_first_group = first_group;
    forever begin
      @(posedge clk_free);
      if (gate_latch && tile_present && back_ready && (!job_first || back_idle))
        break;
      @(negedge clk_free);
      idle_parts();
      if ($urandom_range(0, 30) == 0) begin
        front_active = 1'b0;
        repeat ($urandom_range(5, 60)) tick();
        front_active = 1'b1;
      end
    end
    @(negedge clk_free);
  endtask

  initial begin
    string path;
    if (!$value$plusargs("jobs=%s", path))
      $fatal(1, "no +jobs= file given");
    read_jobs(path);

    job_abort = 1'b0;
    idle_parts();
    next_first_group = 1'b1;
    rst_n = 1'b0;
    repeat (4) tick();
    rst_n = 1'b1;
    front_active = 1'b1;
    repeat (2) tick();

    foreach (jobs[n]) begin
      int rounds;
      rounds = jobs[n].rows / LANES * jobs[n].groups;

      // the job's first round waits until the last job has left
      while (!back_idle || expect_done)
        tick();
      current_job = n;
      next_result = 0;
      tiles_stop  = 1'b0;
      for (int r = 0; r < rounds; r++)
        for (int i = 0; i < 8; i++)
          tile_queue.push_back(jobs[n].tiles[8 * (r % jobs[n].groups) + i]);

      for (int r = 0; r < rounds; r++) begin
        if (jobs[n].abort_after != 0 && r == jobs[n].abort_after)
          break;
        if (!(r > 0 && $urandom_range(0, 3) != 0 && next_round_ok)) begin
          idle_parts();
          wait_for_start(r == 0, (r % jobs[n].groups) == 0);
        end
        present_round(n, r, 32);
        next_first_group = ((r + 1) % jobs[n].groups) == 0;
      end

      if (jobs[n].abort_after != 0) begin
        // part of one more round, then the abort, sometimes in the cycle of a part
        int parts;
        parts = $urandom_range(0, 31);
        if (tile_present)
          present_round(n, jobs[n].abort_after, parts);
        if ($urandom_range(0, 1) == 0) begin
          idle_parts();
          repeat ($urandom_range(0, 20)) tick();
        end
        if ($urandom_range(0, 1) == 0) begin
          idle_parts();
          front_active = 1'b0;
          for (int wait_cycles = 0; wait_cycles < 2000 && gate_latch; wait_cycles++)
            tick();
        end
        job_abort   = 1'b1;
        tiles_stop  = 1'b1;
        abort_cycle = cycle;
        tile_queue.delete();
        tick();
        job_abort = 1'b0;
        front_active = 1'b1;
        idle_parts();
        tick();
        if (!back_idle) begin
          errors++;
          $display("back end not idle after an abort");
        end
        current_job = -1;
        expect_done = 1'b0;
        repeat ($urandom_range(1, 30)) tick();
      end else begin
        idle_parts();
        while (next_result < jobs[n].rows || expect_done)
          tick();
      end
    end

    repeat (20) tick();
    if (!back_idle)
      $fatal(1, "back end busy at the end");
    if (rows_checked == 0)
      $fatal(1, "no rows checked");
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors, %0d rows checked", errors, rows_checked);
    $display("scenarios: %0d back-to-back rounds, %0d tile beats with the root clock off, %0d held and %0d direct chunks, %0d chunk cycles with the drain out of credit, %0d aborts with the root clock off",
             back_to_back, beats_while_stopped, held_chunks, direct_chunks, drain_waits, aborts_while_stopped);
    $display("PASS: %0d rows in %0d completed jobs, LANES %0d", rows_checked, jobs_done, LANES);
    $finish;
  end

  initial begin
    #4000000;
    $fatal(1, "timeout with %0d rows checked", rows_checked);
  end

endmodule
