// Unit testbench of the tile broadcast: tile order, beats, ready rule, wait and abort.
module tile_broadcast_tb;

  localparam int LANES = 16;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic         rst_n;
  logic         job_start;
  logic         flush;
  logic [8:0]   job_rows;
  logic [8:0]   job_groups;
  logic         load_pending;
  logic [7:0]   read_bank;
  logic [7:0]   read_addr;
  logic [127:0] read_data;
  logic         read_valid;
  logic [3:0]   tile_ready;
  logic         tile_valid;
  logic [127:0] tile_data;
  logic         idle;

  tile_broadcast #(
    .LANES (LANES)
  ) u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .job_start    (job_start),
    .flush        (flush),
    .job_rows     (job_rows),
    .job_groups   (job_groups),
    .load_pending (load_pending),
    .read_bank    (read_bank),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .read_valid   (read_valid),
    .tile_ready   (tile_ready),
    .tile_valid   (tile_valid),
    .tile_data    (tile_data),
    .idle         (idle)
  );

  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $error("%s", what);
    end
  endtask

  function automatic logic [127:0] bank_word(input int bank, input int address);
    return {32'(bank), 32'(address), 32'hcafe_0000 + 32'(bank), 32'(address) ^ 32'h5a5a_5a5a};
  endfunction

  // BANK READ MODEL
  // Data of a read comes back in the second cycle after it, as from the banks,
  // and a flush empties the read pipeline.
  logic [7:0] stage1_bank;
  logic [7:0] stage1_addr;
  logic [7:0] stage2_bank;
  logic [7:0] stage2_addr;

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      stage1_bank <= '0;
      stage2_bank <= '0;
    end else begin
      stage1_bank <= read_bank;
      stage2_bank <= stage1_bank;
    end
    stage1_addr <= read_addr;
    stage2_addr <= stage1_addr;
  end

  always_comb begin
    read_valid = (stage2_bank != '0);
    read_data  = '0;
    for (int bank = 0; bank < 8; bank++)
      if (stage2_bank[bank])
        read_data = bank_word(bank, int'(stage2_addr));
  end

  always @(posedge clk) begin
    if (rst_n) begin
      check(!((read_bank != '0) && load_pending), "bank read while a load is pending");
      check($countones(read_bank) <= 1, "one bank read a cycle");
    end
  end

  // SLICE MODELS
  // A slice shows tile_ready after a random delay while it has room, and drops
  // it one or two cycles after the first beat of the tile that fills it. In
  // stale mode it also shows it in the two cycles after the last beat.
  int  cycle;
  int  delay_limit = 6;
  int  ready_since [4];
  bit  room [4];
  int  beats_in [4];
  int  drop_after [4];
  int  release_wait [4];
  int  stale_left [4];
  bit  stale_mode;
  int  last_beat_cycle;
  int  first_beat_cycle;
  int  tile_beat;
  int  tiles_seen;
  int  expected_tiles [$];
  bit  ready_seen_late [4];

  always @(negedge clk)
    cycle++;

  // A flush stands for the job_abort that empties every slice.
  always @(posedge clk) begin
    if (!rst_n || flush) begin
      tile_ready <= '0;
      for (int slice = 0; slice < 4; slice++) begin
        room[slice]         = 1'b1;
        beats_in[slice]     = 0;
        release_wait[slice] = 0;
        drop_after[slice]   = 0;
        stale_left[slice]   = 0;
      end
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        // a beat lands in every slice
        if (tile_valid) begin
          check(room[slice], $sformatf("slice %0d takes a beat without room", slice));
          beats_in[slice]++;
          if (beats_in[slice] == 1)
            drop_after[slice] = $urandom_range(2, 1);
          if (beats_in[slice] == 8) begin
            beats_in[slice]     = 0;
            room[slice]         = 1'b0;
            release_wait[slice] = $urandom_range(delay_limit, 0);
            if (stale_mode) begin
              stale_left[slice]   = 2;
              release_wait[slice] = 12;
            end
          end
        end

        // the tile is used and the room comes back
        if (!room[slice] && (beats_in[slice] == 0)) begin
          if (release_wait[slice] == 0)
            room[slice] = 1'b1;
          else
            release_wait[slice]--;
        end

        if (stale_left[slice] > 0) begin
          stale_left[slice]--;
          tile_ready[slice] <= 1'b1;
        end else if (drop_after[slice] > 0) begin
          drop_after[slice]--;
          if (drop_after[slice] == 0)
            tile_ready[slice] <= 1'b0;
        end else if (room[slice] && (beats_in[slice] == 0) && ($urandom_range(delay_limit, 0) == 0)) begin
          tile_ready[slice] <= 1'b1;
        end else if (!room[slice]) begin
          tile_ready[slice] <= 1'b0;
        end
      end
    end
  end

  // TILE CHECKER
  // A tile is eight beats in consecutive cycles, beat i from bank i at the
  // tile's group, and starts only after every slice has shown tile_ready at
  // least 3 cycles after the previous tile's last beat.
  always @(posedge clk) begin
    if (!rst_n || flush) begin
      tile_beat = 0;
      for (int slice = 0; slice < 4; slice++)
        ready_seen_late[slice] = 1'b0;
    end else begin
      if (job_start)
        for (int slice = 0; slice < 4; slice++)
          ready_seen_late[slice] = 1'b0;

      if (tile_valid) begin
        if (tile_beat == 0) begin
          first_beat_cycle = cycle;
          for (int slice = 0; slice < 4; slice++)
            check(ready_seen_late[slice], $sformatf("tile %0d started without tile_ready of slice %0d", tiles_seen, slice));
          check(expected_tiles.size() > 0, "tile beyond the job's rounds");
        end else begin
          check(cycle == first_beat_cycle + tile_beat, $sformatf("beat %0d of tile %0d not in consecutive cycles", tile_beat, tiles_seen));
        end
        if (expected_tiles.size() > 0)
          check(tile_data == bank_word(tile_beat, expected_tiles[0]),
                $sformatf("tile %0d beat %0d holds %h", tiles_seen, tile_beat, tile_data));
        tile_beat++;
        if (tile_beat == 8) begin
          tile_beat = 0;
          last_beat_cycle = cycle;
          tiles_seen++;
          if (expected_tiles.size() > 0)
            void'(expected_tiles.pop_front());
          for (int slice = 0; slice < 4; slice++)
            ready_seen_late[slice] = 1'b0;
        end
      end else begin
        check(tile_beat == 0, $sformatf("tile %0d broken off after %0d beats", tiles_seen, tile_beat));
        tile_beat = 0;
      end

      if ((tile_beat == 0) && (cycle >= last_beat_cycle + 3))
        for (int slice = 0; slice < 4; slice++)
          if (tile_ready[slice])
            ready_seen_late[slice] = 1'b1;
    end
  end

  task automatic start_job(input int rows, input int groups);
    expected_tiles.delete();
    for (int block = 0; block < rows / LANES; block++)
      for (int group = 0; group < groups; group++)
        expected_tiles.push_back(group);
    tiles_seen      = 0;
    last_beat_cycle = cycle;
    @(negedge clk);
    job_rows   = 9'(rows);
    job_groups = 9'(groups);
    job_start  = 1'b1;
    @(negedge clk);
    job_start  = 1'b0;
  endtask

  task automatic run_job(input int rows, input int groups);
    int guard;
    int tiles;
    tiles = (rows / LANES) * groups;
    start_job(rows, groups);
    guard = 0;
    while (!idle || (tiles_seen < tiles)) begin
      @(negedge clk);
      guard++;
      if (guard > 200 * tiles + 200) begin
        check(1'b0, $sformatf("job of %0d tiles never ended, %0d seen", tiles, tiles_seen));
        break;
      end
    end
    check(tiles_seen == tiles, $sformatf("%0d tiles for %0d rounds", tiles_seen, tiles));
    check(expected_tiles.size() == 0, "every round got its tile");
    repeat (40) @(negedge clk);
    check(tiles_seen == tiles, "no tile after the job");
    check(idle, "idle after the job");
  endtask

  initial begin
    rst_n        = 1'b0;
    job_start    = 1'b0;
    flush        = 1'b0;
    job_rows     = '0;
    job_groups   = '0;
    load_pending = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check(idle && !tile_valid && (read_bank == '0), "idle after reset");

    // ONE ROUND
    run_job(16, 1);

    // ROUNDS IN BLOCK, THEN GROUP ORDER
    run_job(48, 5);

    // FAST SLICES
    // The slices show room again at once, so only the wait after a tile
    // holds the broadcast back.
    delay_limit = 0;
    run_job(32, 4);
    check(tiles_seen == 8, "eight tiles with fast slices");

    // STALE READY AFTER A TILE
    // Each slice shows tile_ready for two cycles after the last beat without
    // having room, which the wait after a tile must ignore.
    stale_mode = 1'b1;
    run_job(32, 3);
    stale_mode = 1'b0;

    // SLOW SLICES
    delay_limit = 20;
    run_job(64, 3);
    delay_limit = 6;

    // LOAD PENDING AT START
    // No tile is read while a bank write is pending.
    start_job(16, 2);
    load_pending = 1'b1;
    repeat (12) @(negedge clk);
    check(tiles_seen == 0 && !tile_valid, "no tile while a load is pending");
    load_pending = 1'b0;
    repeat (200) @(negedge clk);
    check(tiles_seen == 2 && idle, "tiles sent after the load");

    // ABORT IN MID-TILE
    start_job(256, 256);
    while (tiles_seen < 3)
      @(negedge clk);
    while (!tile_valid || (tile_beat != 3))
      @(negedge clk);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    check(!tile_valid, "no beat after the abort");
    repeat (60) @(negedge clk);
    check(tiles_seen == 3 && !tile_valid, "no tile after the abort");
    check(idle && (read_bank == '0), "idle after the abort");

    // ABORT WHILE WAITING FOR THE SLICES
    delay_limit = 30;
    start_job(256, 256);
    while (tiles_seen < 1)
      @(negedge clk);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    repeat (80) @(negedge clk);
    check(tiles_seen == 1 && idle, "no tile after an abort between tiles");
    delay_limit = 6;

    // NEXT JOB AFTER THE ABORT
    run_job(32, 2);

    $display("tile_broadcast_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
      $fatal(1, "tile_broadcast_tb failed");
    $finish;
  end

  initial begin
    #2_000_000;
    $fatal(1, "tile_broadcast_tb timed out");
  end

endmodule
