// Unit testbench of the result drain: beat order, r_tlast, backpressure and abort.
module result_drain_tb;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic         rst_n;
  logic         job_start;
  logic         flush;
  logic [8:0]   job_rows;
  logic [3:0]   res_valid;
  logic [3:0]   res_ready;
  logic [255:0] res_data;
  logic [127:0] r_tdata;
  logic         r_tvalid;
  logic         r_tready;
  logic         r_tlast;
  logic         last_accepted;
  logic         empty;

  result_drain #(.LANES(16)) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_open     (1'b1),
    .job_start     (job_start),
    .flush         (flush),
    .job_rows      (job_rows),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .r_tdata       (r_tdata),
    .r_tvalid      (r_tvalid),
    .r_tready      (r_tready),
    .r_tlast       (r_tlast),
    .last_accepted (last_accepted),
    .empty         (empty)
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

  // SLICE SOURCES
  // Row data carries the job number and the row m = 4r + s. A slice holds a row
  // until it moves, as its port requires.
  int  job_number = 0;
  int  next_row [4];
  int  row_limit [4];
  int  valid_percent = 100;
  int  ready_percent = 100;
  bit  sources_on;

  function automatic logic [63:0] row_word(input int job, input int m);
    return {16'(job), 16'hbeef, 32'(m)};
  endfunction

  always @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (res_valid[slice] && res_ready[slice])
        next_row[slice]++;
    end
    #0.5;
    for (int slice = 0; slice < 4; slice++) begin
      if (sources_on && (next_row[slice] < row_limit[slice])) begin
        res_valid[slice] <= res_valid[slice] || ($urandom_range(99) < valid_percent);
        res_data[64*slice +: 64] <= row_word(job_number, 4 * next_row[slice] + slice);
      end else begin
        res_valid[slice] <= 1'b0;
      end
    end
    r_tready <= ($urandom_range(99) < ready_percent);
  end

  // RESULT SINK
  int beats_seen;
  int cycle;
  int first_beat_cycle;
  int last_beat_cycle;
  int expected_m;
  int lasts_seen;
  logic [127:0] held_data;
  logic         held_valid;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && !(r_tvalid && r_tdata == held_data))
        check(1'b0, "offered beat changed before it was accepted");
      held_valid <= r_tvalid && !r_tready;
      held_data  <= r_tdata;
      cycle++;
      if (r_tvalid && r_tready) begin
        if (beats_seen == 0)
          first_beat_cycle = cycle;
        last_beat_cycle = cycle;
        check(r_tdata == {row_word(job_number, expected_m + 1), row_word(job_number, expected_m)},
              $sformatf("beat %0d holds %h", beats_seen, r_tdata));
        check(r_tlast == (beats_seen == 2 * job_rows - 1), $sformatf("r_tlast on beat %0d", beats_seen));
        lasts_seen += r_tlast;
        beats_seen++;
        expected_m += 2;
      end
    end
  end

  task automatic run_job(input int rows_per_slice);
    int guard;
    job_number++;
    job_rows   <= 9'(rows_per_slice);
    job_start  <= 1'b1;
    @(posedge clk);
    job_start  <= 1'b0;
    beats_seen = 0;
    expected_m = 0;
    lasts_seen = 0;
    next_row   = '{default: 0};
    row_limit  = '{default: rows_per_slice};
    sources_on = 1'b1;
    guard = 0;
    while (!last_accepted) begin
      @(posedge clk);
      guard++;
      if (guard > 20000) begin
        check(1'b0, "job never ended");
        break;
      end
    end
    check(beats_seen == 2 * rows_per_slice, $sformatf("%0d beats for %0d rows a slice", beats_seen, rows_per_slice));
    check(lasts_seen == 1, "one r_tlast a job");
    repeat (3) @(posedge clk);
    check(empty, "drain empty after the job");
    sources_on = 1'b0;
  endtask

  initial begin
    rst_n      = 1'b0;
    job_start  = 1'b0;
    flush      = 1'b0;
    job_rows   = '0;
    res_valid  = '0;
    res_data   = '0;
    r_tready   = 1'b0;
    sources_on = 1'b0;
    held_valid = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // FULL RATE
    // With every slice offering rows, the drain sends a beat in each cycle.
    run_job(16);
    run_job(256);
    $display("full rate: %0d beats in %0d cycles", beats_seen, last_beat_cycle - first_beat_cycle + 1);
    check(last_beat_cycle - first_beat_cycle + 1 == beats_seen, "one beat a cycle at full rate");
    // BACKPRESSURE AND IDLE SLICES
    ready_percent = 40;
    valid_percent = 30;
    run_job(64);
    ready_percent = 90;
    valid_percent = 70;
    run_job(256);

    // ABORT IN MID-JOB
    // The offered beat stays until it is accepted, and nothing of the job follows.
    ready_percent = 0;
    valid_percent = 100;
    job_number++;
    job_rows  <= 9'd64;
    job_start <= 1'b1;
    @(posedge clk);
    job_start <= 1'b0;
    beats_seen = 0;
    expected_m = 0;
    next_row   = '{default: 0};
    row_limit  = '{default: 64};
    sources_on = 1'b1;
    repeat (40) @(posedge clk);
    check(r_tvalid, "a beat is offered before the abort");
    flush <= 1'b1;
    @(posedge clk);
    flush <= 1'b0;
    sources_on = 1'b0;
    @(posedge clk);
    ready_percent = 100;
    repeat (60) @(posedge clk);
    check(beats_seen == 1, $sformatf("%0d beats of the aborted job", beats_seen));
    check(!r_tvalid && empty, "drain empty after the abort");
    check(last_accepted == 1'b0, "no last beat for the aborted job");

    // NEXT JOB AFTER THE ABORT
    run_job(32);

    $display("result_drain_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
      $fatal(1, "result_drain_tb failed");
    $finish;
  end

  initial begin
    #2_000_000;
    $fatal(1, "result_drain_tb timed out");
  end

endmodule
