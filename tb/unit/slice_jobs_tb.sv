`timescale 1ns/1ps

module slice_jobs_tb #(
  parameter int LANES = 16
);

  // LIMITS
  localparam longint RUN_LIMIT = 400000;   // clk cycles in one run
  localparam int     JOB_LIMIT = 6000;     // clk cycles from job_start to job_done
  localparam int     CASE_BEATS = 1024;

  // OPTIONS
  string       test_name    = "rows";
  string       case_root    = "tests/cases";
  int unsigned max_failures = 1;
  real         clk_period   = 0.714;

  // SLICE PORTS
  logic         clk             = 1'b0;
  logic         rst_n           = 1'b0;
  logic         strm_valid      = 1'b0;
  logic         strm_ready;
  logic [127:0] strm_data       = '0;
  logic         strm_header     = 1'b0;
  logic         strm_last       = 1'b0;
  logic         tile_valid      = 1'b0;
  logic         tile_ready;
  logic [127:0] tile_data       = '0;
  logic         res_valid;
  logic         res_ready       = 1'b1;
  logic [63:0]  res_data;
  logic         job_start       = 1'b0;
  logic         job_abort       = 1'b0;
  logic [8:0]   job_rows        = '0;
  logic [8:0]   job_groups      = '0;
  logic [63:0]  job_code_count  = '0;
  logic [63:0]  job_code_symbol = '0;
  logic         job_alive;
  logic         job_mac;
  logic         job_done;
  logic         job_error;
  logic [2:0]   job_cause;
  logic         scan_en         = 1'b0;
  logic [15:0]  scan_in         = '0;
  logic [15:0]  scan_out;

  gemv_slice #(.LANES(LANES)) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .strm_valid      (strm_valid),
    .strm_ready      (strm_ready),
    .strm_data       (strm_data),
    .strm_header     (strm_header),
    .strm_last       (strm_last),
    .tile_valid      (tile_valid),
    .tile_ready      (tile_ready),
    .tile_data       (tile_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .job_start       (job_start),
    .job_abort       (job_abort),
    .job_rows        (job_rows),
    .job_groups      (job_groups),
    .job_code_count  (job_code_count),
    .job_code_symbol (job_code_symbol),
    .job_alive       (job_alive),
    .job_mac         (job_mac),
    .job_done        (job_done),
    .job_error       (job_error),
    .job_cause       (job_cause),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // RUN STATE
  longint unsigned cycle    = 0;
  int unsigned     failures = 0;
  bit              ended    = 1'b0;

  task automatic end_run();
    if (ended)
      return;
    ended = 1'b1;
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d check(s) failed in test %s", failures, test_name);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  task automatic fail(input string message);
    if (ended)
      return;
    failures++;
    $display("BENCH FAIL at cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (failures >= max_failures)
      end_run();
  endtask

  // CASE DATA
  // A slice's share of an engine case: its half beats, its rows and the activation words.
  class slice_job;
    string        name;
    int unsigned  slice_index;
    int unsigned  rows;      // local rows
    int unsigned  groups;
    logic [63:0]  code_count;
    logic [63:0]  code_symbol;
    logic [129:0] halves [$];   // {last, header, data}
    logic [63:0]  results [$];
    logic [127:0] act [$];
  endclass

  logic [263:0] file_words [CASE_BEATS];

  task automatic read_file(input string path, input int unsigned count);
    int handle;
    foreach (file_words[i])
      file_words[i] = '0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    for (int unsigned i = 0; i < count; i++)
      if ($fscanf(handle, "%h", file_words[i]) != 1) begin
        fail($sformatf("%s holds %0d words, expected %0d", path, i, count));
        break;
      end
    $fclose(handle);
  endtask

  task automatic read_job(input string name, input string results_name, input int unsigned slice_index, output slice_job job);
    string       folder;
    logic [31:0] meta [14];
    job = new();
    job.name        = $sformatf("%s slice %0d", name, slice_index);
    job.slice_index = slice_index;
    folder = {case_root, "/", name, "/"};
    read_file({folder, "meta.hex"}, 14);
    foreach (meta[i])
      meta[i] = file_words[i][31:0];
    job.rows        = meta[0] / 4;
    job.groups      = meta[1] / 32;
    job.code_count  = {meta[3], meta[2]};
    job.code_symbol = {meta[5], meta[4]};

    read_file({folder, "stream.hex"}, meta[6]);
    for (int unsigned i = 0; i < meta[6]; i++)
      if (file_words[i][258:257] == 2'(slice_index)) begin
        job.halves.push_back({1'b0, file_words[i][259], file_words[i][127:0]});
        job.halves.push_back({file_words[i][256], file_words[i][259], file_words[i][255:128]});
      end

    read_file({folder, "act.hex"}, meta[7]);
    for (int unsigned i = 0; i < meta[7]; i++)
      job.act.push_back(file_words[i][127:0]);

    // rows of a LANES = 8 stream come from the case whose data it repacks
    folder = {case_root, "/", results_name, "/"};
    read_file({folder, "meta.hex"}, 14);
    read_file({folder, "result.hex"}, file_words[8][31:0]);
    for (int unsigned r = 0; r < job.rows; r++) begin
      int unsigned m;
      m = 4 * r + slice_index;
      job.results.push_back(file_words[m / 2][64 * (m % 2) +: 64]);
    end
  endtask

  // STREAM SOURCE
  // Each half has the cycle from which it may be offered. The top holds a half until it moves.
  logic [129:0]    send_half [$];
  longint unsigned send_at   [$];
  bit              send_mark [$];
  bit              offered_mark = 1'b0;
  bit              withdraw     = 1'b0;   // drop the offered half, as the top does when it empties
  longint unsigned marked_moved = 0;   // cycle in which the last marked half moved
  int unsigned     halves_moved = 0;

  task automatic send(input slice_job job, input int from, input int count, input longint unsigned first);
    for (int i = 0; i < count; i++) begin
      send_half.push_back(job.halves[from + i]);
      send_at.push_back(first + longint'(i));
      send_mark.push_back(i == 0);
    end
  endtask

  task automatic wait_sent(input int unsigned limit, input string what);
    longint unsigned start;
    start = cycle;
    while (send_half.size() != 0 || strm_valid === 1'b1) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d half beats not taken after %0d cycles", what, send_half.size() + 1, limit));
        return;
      end
    end
  endtask

  // TILE SOURCE
  // A tile starts once tile_ready has been seen, and the next waits until tile_ready has been
  // seen again at least 3 cycles after the last beat.
  logic [127:0] tile_queue [$];
  bit           tiles_paused = 1'b0;
  int           tile_beat    = -1;     // beat being sent, -1 between tiles
  int unsigned  tile_gap     = 3;

  task automatic queue_tiles(input slice_job job);
    for (int unsigned round = 0; round < job.rows / LANES * job.groups; round++)
      for (int unsigned i = 0; i < 8; i++)
        tile_queue.push_back(job.act[8 * (round % job.groups) + i]);
  endtask

  // RESULT CHECKER
  logic [63:0]     expected [$];
  string           result_job    = "";
  int unsigned     rows_seen     = 0;
  int unsigned     rows_wrong    = 0;
  bit              rows_stalled  = 1'b0;   // res_ready low in every third cycle
  logic [2:0]      error_cause   = '0;
  int unsigned     done_count    = 0;
  int unsigned     error_count   = 0;
  int unsigned     done_before   = 0;    // counts when the current job's rows were set
  int unsigned     errors_before = 0;
  longint unsigned row_at        = 0;    // cycle of the last row taken
  longint unsigned done_at       = 0;
  longint unsigned error_at      = 0;
  longint unsigned mac_after     = 0;    // first pulses after the planned abort, 0 if none
  longint unsigned done_after    = 0;
  longint unsigned error_after   = 0;
  int unsigned     rows_at_done  = 0;

  // PLANNED PULSES
  longint unsigned start_at = 0;
  longint unsigned abort_at = 0;
  logic [8:0]      next_rows;
  logic [8:0]      next_groups;
  logic [63:0]     next_count;
  logic [63:0]     next_symbol;

  // CLOCKED SOURCES
  always @(posedge clk) begin
    cycle++;

    // stream
    if (strm_valid === 1'b1 && strm_ready === 1'b1) begin
      halves_moved++;
      if (offered_mark)
        marked_moved = cycle;
    end
    if (withdraw) begin
      strm_valid   <= 1'b0;
      offered_mark  = 1'b0;
      withdraw      = 1'b0;
    end else if (strm_valid !== 1'b1 || strm_ready === 1'b1) begin
      if (send_half.size() != 0 && send_at[0] <= cycle + 1) begin
        {strm_last, strm_header, strm_data} <= send_half.pop_front();
        strm_valid   <= 1'b1;
        offered_mark  = send_mark.pop_front();
        void'(send_at.pop_front());
      end else begin
        strm_valid   <= 1'b0;
        offered_mark  = 1'b0;
      end
    end

    // tiles, cut ahead of job_abort as the top does
    if (abort_at == cycle + 1) begin
      tile_queue.delete();
      tile_beat   = -1;
      tile_gap    = 0;
      tile_valid <= 1'b0;
    end else if (tile_beat >= 0) begin
      tile_beat++;
      if (tile_beat == 8) begin
        tile_beat  = -1;
        tile_gap   = 0;
        tile_valid <= 1'b0;
      end else begin
        tile_data <= tile_queue.pop_front();
      end
    end else begin
      if (tile_gap < 3)
        tile_gap++;
      if (tile_gap >= 3 && tile_ready === 1'b1 && !tiles_paused && tile_queue.size() >= 8) begin
        tile_beat   = 0;
        tile_valid <= 1'b1;
        tile_data  <= tile_queue.pop_front();
      end
    end

    res_ready <= !(rows_stalled && cycle % 3 == 0);

    // job pulses
    job_start <= start_at == cycle + 1;
    job_abort <= abort_at == cycle + 1;
    if (start_at == cycle + 1) begin
      job_rows        <= next_rows;
      job_groups      <= next_groups;
      job_code_count  <= next_count;
      job_code_symbol <= next_symbol;
    end

    // rows, which the top ignores in the cycle of an abort and the next
    if (res_valid === 1'b1 && res_ready === 1'b1 && !(abort_at != 0 && cycle >= abort_at && cycle <= abort_at + 1)) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected row after %s: %h", result_job, res_data));
      end else begin
        if (res_data !== expected[0]) begin
          rows_wrong++;
          fail($sformatf("row %0d of %s: expected %h, got %h", rows_seen, result_job, expected[0], res_data));
        end
        void'(expected.pop_front());
      end
      rows_seen++;
      row_at = cycle;
    end
    if (job_done === 1'b1) begin
      done_count++;
      done_at = cycle;
    end
    if (job_error === 1'b1) begin
      error_cause = job_cause;
      error_count++;
      error_at = cycle;
    end

    // first pulses after job_abort
    if (abort_at != 0 && cycle > abort_at) begin
      if (job_mac === 1'b1 && mac_after == 0)
        mac_after = cycle;
      if (job_done === 1'b1 && done_after == 0) begin
        done_after    = cycle;
        rows_at_done  = rows_seen;
      end
      if (job_error === 1'b1 && error_after == 0)
        error_after = cycle;
    end

    // watchdog
    if (!ended && cycle > RUN_LIMIT)
      fail($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT));
    if (rst_n === 1'b1 && cycle > 20 && $isunknown({strm_ready, tile_ready, res_valid, job_alive, job_done, job_error}))
      fail("unknown control output");
  end

  // JOB STEPS
  // Pulses are planned a few cycles ahead, so that every offset between them is exact.
  function automatic longint unsigned ahead();
    return cycle + 4;
  endfunction

  task automatic plan_start(input slice_job job, input longint unsigned at);
    next_rows   = 9'(job.rows);
    next_groups = 9'(job.groups);
    next_count  = job.code_count;
    next_symbol = job.code_symbol;
    start_at    = at;
  endtask

  task automatic expect_rows(input slice_job job);
    expected.delete();
    foreach (job.results[i])
      expected.push_back(job.results[i]);
    result_job    = job.name;
    rows_seen     = 0;
    rows_wrong    = 0;
    done_before   = done_count;
    errors_before = error_count;
  endtask

  task automatic wait_until(input longint unsigned at);
    while (cycle < at)
      @(negedge clk);
  endtask

  // The job has started; its tiles follow, and it must end with job_done and every row right.
  task automatic finish(input slice_job job, input string what);
    longint unsigned first;
    first = cycle;
    queue_tiles(job);
    while (done_count == done_before && error_count == errors_before && cycle - first < JOB_LIMIT)
      @(negedge clk);
    repeat (4)
      @(negedge clk);
    if (error_count != errors_before)
      fail($sformatf("%s: %s stopped with job_error, CAUSE %0d, after %0d rows", what, job.name, error_cause, rows_seen));
    else if (done_count == done_before)
      fail($sformatf("%s: %s gave %0d rows, %0d wrong, and no job_done in %0d cycles", what, job.name, rows_seen, rows_wrong, JOB_LIMIT));
    else if (rows_seen != job.rows || rows_wrong != 0)
      fail($sformatf("%s: %s done with %0d rows, %0d wrong, expected %0d", what, job.name, rows_seen, rows_wrong, job.rows));

    // a failed job is aborted, so that the next one starts clean
    if (error_count != errors_before || done_count == done_before) begin
      pause_tiles();
      send_half.delete();
      send_at.delete();
      send_mark.delete();
      withdraw = 1'b1;
      abort_quietly(ahead());
      repeat (20)
        @(negedge clk);
      return;
    end
    wait_sent(2000, what);
    if (tile_queue.size() != 0)
      fail($sformatf("%s: %0d tile beats of %s never sent", what, tile_queue.size(), job.name));
  endtask

  // An abort planned at a cycle with no tile in flight. The tiles of the aborted job are dropped.
  task automatic abort_quietly(input longint unsigned at);
    abort_at = at;
    wait_until(at);
    tile_queue.delete();
    expected.delete();
    repeat (2)
      @(negedge clk);
    tiles_paused = 1'b0;
  endtask

  task automatic pause_tiles();
    tiles_paused = 1'b1;
    while (tile_beat >= 0 || tile_valid === 1'b1)
      @(negedge clk);
  endtask

  // TESTS
  // small_a's data is repacked for a slice of 8 lanes, since its two groups change the chunk order.
  function automatic string small_a_name();
    if (LANES == 8)
      return "small_a_lanes8";
    return "small_a";
  endfunction

  // Jobs of 256 local rows in one group, in sets of 4 and of 16 rounds of LANES = 16, and a job
  // of two groups, each for every slice. At LANES = 8 the first is in sets of 8 rounds. Slices 2
  // and 3 drain their rows against res_ready low in every third cycle.
  task automatic test_rows();
    slice_job        job;
    string           names [3];
    string           sources [3];
    longint unsigned at;
    names   = '{"k32_m1024_sets", "k32_m1024", "small_a"};
    sources = '{"k32_m1024", "k32_m1024", "small_a"};
    names[2] = small_a_name();
    foreach (names[n])
      for (int unsigned s = 0; s < 4; s++) begin
        read_job(names[n], sources[n], s, job);
        expect_rows(job);
        rows_stalled = s >= 2;
        at = ahead();
        if (s % 2 == 0)
          send(job, 0, job.halves.size(), at);
        plan_start(job, at + 20);
        wait_until(at + 20);
        if (s % 2 == 1)
          send(job, 0, job.halves.size(), ahead());
        finish(job, "rows");
        $display("JOBS %s: %0d rows", job.name, rows_seen);
      end
    rows_stalled = 1'b0;
  endtask

  // The next job's stream is offered from a given number of cycles after job_abort, while the
  // first job waits for its stream or holds part of it. Its start comes 100 cycles later.
  task automatic abort_next(input int unsigned gap, input bit partial);
    slice_job        first;
    slice_job        next;
    string           what;
    longint unsigned at;

    what = $sformatf("abort, next stream %0d cycles after it", gap);
    if (partial)
      what = {what, ", part of the first stream held"};
    read_job("k32_m1024", "k32_m1024", gap % 4, first);
    read_job(small_a_name(), "small_a", (gap + 1) % 4, next);

    expect_rows(first);
    at = ahead();
    plan_start(first, at);
    wait_until(at);
    if (partial) begin
      send(first, 0, 60, ahead());
      queue_tiles(first);
      wait_sent(2000, what);
      repeat (300)
        @(negedge clk);
      pause_tiles();
    end

    at = ahead();
    send(next, 0, next.halves.size(), at + gap);
    abort_quietly(at);
    expect_rows(next);
    plan_start(next, at + 100);
    wait_until(at + 100);
    finish(next, what);
    $display("JOBS %s: first half moved %0d cycles after the abort, %0d rows", what, longint'(marked_moved) - longint'(at), rows_seen);
  endtask

  task automatic test_abort_next();
    for (int unsigned gap = 1; gap <= 6; gap++) begin
      abort_next(gap, 1'b0);
      abort_next(gap, 1'b1);
    end
  endtask

  // job_abort a given number of cycles after job_start, then the next job's whole stream 20
  // cycles later and its start 200 cycles after that.
  task automatic abort_start(input int unsigned delay, input string first_name);
    slice_job        first;
    slice_job        next;
    string           what;
    longint unsigned at;

    what = $sformatf("abort %0d cycles after the start of %s", delay, first_name);
    read_job(first_name, first_name, delay % 4, first);
    read_job(small_a_name(), "small_a", (delay + 2) % 4, next);

    expect_rows(first);
    at = ahead();
    plan_start(first, at);
    abort_quietly(at + delay);
    send(next, 0, next.halves.size(), at + 20);
    expect_rows(next);
    plan_start(next, at + 220);
    wait_until(at + 220);
    finish(next, what);
    $display("JOBS %s: %0d rows", what, rows_seen);
  endtask

  task automatic test_abort_start();
    for (int unsigned delay = 1; delay <= 4; delay++) begin
      abort_start(delay, "small_b");
      abort_start(delay, "k32_m1024");
    end
  endtask

  // ABORT AROUND THE END OF A JOB
  // Each run starts from a slice reset, so that the first job's pulses come in the same cycles
  // as in its reference run.
  task automatic reset_slice();
    send_half.delete();
    send_at.delete();
    send_mark.delete();
    if (strm_valid === 1'b1)
      withdraw = 1'b1;
    tile_queue.delete();
    expected.delete();
    repeat (4)
      @(negedge clk);
    rst_n <= 1'b0;
    repeat (6)
      @(negedge clk);
    rst_n <= 1'b1;
    while (job_alive !== 1'b1 && cycle < RUN_LIMIT)
      @(negedge clk);
    repeat (4)
      @(negedge clk);
  endtask

  int unsigned     first_rows   = 0;    // rows and last row of the first job before job_abort
  longint unsigned first_row_at = 0;

  // The first job's stream is sent from cycle at and the job starts at at + 20.
  task automatic begin_first(input slice_job first, output longint unsigned started);
    longint unsigned at;
    reset_slice();
    expect_rows(first);
    at = ahead();
    send(first, 0, first.halves.size(), at);
    plan_start(first, at + 20);
    wait_until(at + 20);
    started = at + 20;
  endtask

  // job_abort in cycle a stops the first job, the next one starts in a + 1 and its stream
  // follows from a + 4. The first job gives no pulse after cycle a, and the next one runs whole.
  task automatic abort_then_next(input slice_job next, input longint unsigned a, input string what);
    mac_after   = 0;
    done_after  = 0;
    error_after = 0;
    abort_at    = a;
    plan_start(next, a + 1);
    send(next, 0, next.halves.size(), a + 4);
    wait_until(a);
    first_rows   = rows_seen;
    first_row_at = row_at;
    expect_rows(next);
    wait_until(a + 1);
    finish(next, what);
    if (error_after != 0)
      fail($sformatf("%s: job_error in cycle a + %0d", what, error_after - a));
    if (done_after != 0 && rows_at_done != next.rows)
      fail($sformatf("%s: job_done in cycle a + %0d after %0d rows of %s", what, done_after - a, rows_at_done, next.name));
    if (mac_after != 0 && mac_after <= marked_moved)
      fail($sformatf("%s: job_mac in cycle a + %0d, and the next stream began in a + %0d", what, mac_after - a, marked_moved - a));
  endtask

  // A job of 16 rows ends in a reference run, then job_abort comes a given number of cycles
  // after the cycle that follows its last row, from before its last row to after its job_done.
  task automatic test_abort_done();
    slice_job        first;
    slice_job        next;
    longint unsigned started;
    longint unsigned last_row;
    longint unsigned done;
    string           what;

    read_job(small_a_name(), "small_a", 1, first);
    read_job(small_a_name(), "small_a", 3, next);
    begin_first(first, started);
    finish(first, "reference");
    last_row = row_at - started;
    done     = done_at - started;
    $display("JOBS %s alone: last row in cycle %0d after job_start, job_done in %0d", first.name, last_row, done);

    for (int offset = -8; offset <= int'(done - last_row) + 6; offset++) begin
      what = $sformatf("job_abort %0d cycles after the cycle that follows the last row", offset);
      begin_first(first, started);
      queue_tiles(first);
      abort_then_next(next, started + last_row + 1 + longint'(offset), what);
      if (offset >= 0 && (first_rows != first.rows || first_row_at != started + last_row))
        fail($sformatf("%s: %0d rows of %s, the last in cycle %0d after job_start, not %0d as alone", what, first_rows,
                       first.name, first_row_at - started, last_row));
      $display("JOBS %s: %0d rows of %s, the first job_mac after job_abort in a + %0d", what, rows_seen, next.name,
               longint'(mac_after) - longint'(abort_at));
    end
  endtask

  // The faulty job's job_error comes in cycle E of a reference run, and job_abort in E - 6 to E.
  task automatic test_abort_error();
    slice_job        first;
    slice_job        next;
    longint unsigned started;
    longint unsigned error_cycle;
    longint unsigned first_errors;
    string           what;

    read_job("err_offset_set1", "m64_k128_sets", 2, first);
    read_job(small_a_name(), "small_a", 0, next);
    begin_first(first, started);
    queue_tiles(first);
    first_errors = error_count;
    while (error_count == first_errors && cycle - started < JOB_LIMIT)
      @(negedge clk);
    if (error_count == first_errors) begin
      fail($sformatf("reference: %s gave no job_error", first.name));
      return;
    end
    if (error_cause !== 3'd4)
      fail($sformatf("reference: %s stopped with CAUSE %0d, expected 4", first.name, error_cause));
    error_cycle = error_at - started;
    abort_quietly(ahead());
    $display("JOBS %s alone: job_error in cycle %0d after job_start, CAUSE %0d", first.name, error_cycle, error_cause);

    for (int offset = -6; offset <= 0; offset++) begin
      what = $sformatf("job_abort in E %0d", offset);
      begin_first(first, started);
      queue_tiles(first);
      abort_then_next(next, started + error_cycle + longint'(offset), what);
      if (offset == 0 && error_at != started + error_cycle)
        fail($sformatf("%s: job_error of %s in cycle %0d after job_start, not %0d as alone", what, first.name,
                       error_at - started, error_cycle));
      $display("JOBS %s: %0d rows of %s", what, rows_seen, next.name);
    end
  endtask

  // MAIN
  initial begin
    string text;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($value$plusargs("cases=%s", text))
      case_root = text;
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("max_failures=%d", max_failures));
    $display("test %s, LANES %0d, clk %0.3f ns", test_name, LANES, clk_period);

    fork
      forever #(clk_period / 2.0) clk = ~clk;
    join_none

    repeat (6)
      @(negedge clk);
    rst_n <= 1'b1;
    while (job_alive !== 1'b1 && cycle < 100)
      @(negedge clk);
    if (job_alive !== 1'b1)
      fail("job_alive did not rise after reset");
    repeat (4)
      @(negedge clk);

    case (test_name)
      "rows":        test_rows();
      "abort_next":  test_abort_next();
      "abort_start": test_abort_start();
      "abort_done":  test_abort_done();
      "abort_error": test_abort_error();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20)
      @(negedge clk);
    if (expected.size() != 0)
      fail($sformatf("%0d rows of %s never came", expected.size(), result_job));
    end_run();
  end

endmodule
