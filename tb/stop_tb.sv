`timescale 1ns/1ps

module stop_tb;

  // REGISTER MAP
  localparam logic [7:0] REG_CTRL           = 8'd0;
  localparam logic [7:0] REG_STATUS         = 8'd1;
  localparam logic [7:0] REG_ROWS           = 8'd2;
  localparam logic [7:0] REG_COLS           = 8'd3;
  localparam logic [7:0] REG_CODE_COUNT_LO  = 8'd4;
  localparam logic [7:0] REG_MAC_CYCLES     = 8'd8;
  localparam logic [7:0] REG_STREAM_WAIT    = 8'd9;

  localparam logic [31:0] CTRL_START     = 32'h1;
  localparam logic [31:0] CTRL_ABORT     = 32'h2;
  localparam logic [31:0] STATUS_BUSY    = 32'h1;
  localparam logic [31:0] STATUS_DONE    = 32'h2;
  localparam logic [31:0] STATUS_ABORTED = 32'h8;

  // LIMITS
  localparam longint RUN_LIMIT      = 600000;  // clk cycles in one run
  localparam int     PROGRESS_LIMIT = 6000;    // clk cycles without a transfer or a register answer
  localparam int     REG_LIMIT      = 200;     // reg_clk cycles for one handshake phase
  localparam int     JOB_LIMIT      = 4000;    // clk cycles for a 64 x 64 job to end
  localparam int     EMPTY_WAIT     = 1200;    // clk cycles after START that tell an emptied stream
  localparam int     QUIET_CYCLES   = 40;      // clk cycles that let the distributor's FIFOs drain
  localparam int     TAG_STOP       = 1;       // the beat that makes the first job stop
  localparam int     TAG_NEXT       = 2;       // the next job's first beat

  // OPTIONS
  string       test_name    = "error_next";
  string       case_root    = "tests/cases";
  int unsigned max_failures = 1;

  // CLOCKS AND RESETS
  real  clk_period  = 0.714;
  real  reg_period  = 5.028;   // every reg_clk edge on an even picosecond, every rising clk edge on an odd one
  real  reg_phase   = 1.3;
  real  reg_stretch = 0.0;     // added once to the next low phase of reg_clk
  logic clk         = 1'b0;
  logic reg_clk     = 1'b0;
  logic rst_n       = 1'b0;
  logic reg_rst_n   = 1'b0;

  // ENGINE PORTS
  logic [255:0] w_tdata   = '0;
  logic         w_tvalid  = 1'b0;
  logic         w_tready;
  logic         w_tlast   = 1'b0;
  logic [1:0]   w_tdest   = '0;
  logic [1:0]   w_tuser   = '0;
  logic [127:0] a_data    = '0;
  logic         a_valid   = 1'b0;
  logic         a_ready;
  logic [127:0] r_tdata;
  logic         r_tvalid;
  logic         r_tready  = 1'b1;
  logic         r_tlast;
  logic         reg_req   = 1'b0;
  logic         reg_ack;
  logic         reg_we    = 1'b0;
  logic [7:0]   reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         idle;
  logic         scan_en   = 1'b0;
  logic [16:0]  scan_in   = '0;
  logic [16:0]  scan_out;

  gemv_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .w_tdata   (w_tdata),
    .w_tvalid  (w_tvalid),
    .w_tready  (w_tready),
    .w_tlast   (w_tlast),
    .w_tdest   (w_tdest),
    .w_tuser   (w_tuser),
    .a_data    (a_data),
    .a_valid   (a_valid),
    .a_ready   (a_ready),
    .r_tdata   (r_tdata),
    .r_tvalid  (r_tvalid),
    .r_tready  (r_tready),
    .r_tlast   (r_tlast),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .idle      (idle),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RUN STATE
  longint unsigned cycle          = 0;
  longint unsigned progress_cycle = 0;
  int unsigned     failures       = 0;
  bit              ended          = 1'b0;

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
  class job_case;
    string        name;
    int unsigned  rows;
    int unsigned  cols;
    logic [31:0]  code [4];
    logic [31:0]  status;
    logic [263:0] stream [$];
    logic [127:0] act [$];
    logic [127:0] result [$];
  endclass

  task automatic read_file(input string path, input int unsigned count, output logic [263:0] words [$]);
    int           handle;
    logic [263:0] value;
    words.delete();
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    for (int unsigned i = 0; i < count; i++) begin
      value = '0;
      if ($fscanf(handle, "%h", value) != 1) begin
        fail($sformatf("%s holds %0d words, expected %0d", path, i, count));
        break;
      end
      words.push_back(value);
    end
    $fclose(handle);
  endtask

  task automatic read_case(input string name, output job_case job);
    logic [263:0] words [$];
    string        folder;
    job = new();
    job.name = name;
    folder = {case_root, "/", name, "/"};
    read_file({folder, "meta.hex"}, 14, words);
    job.rows   = words[0][31:0];
    job.cols   = words[1][31:0];
    for (int i = 0; i < 4; i++)
      job.code[i] = words[2 + i][31:0];
    job.status = words[9][31:0];
    begin
      int unsigned beats;
      int unsigned act_words;
      int unsigned result_beats;
      beats        = words[6][31:0];
      act_words    = words[7][31:0];
      result_beats = words[8][31:0];
      read_file({folder, "stream.hex"}, beats, words);
      foreach (words[i])
        job.stream.push_back(words[i]);
      read_file({folder, "act.hex"}, act_words, words);
      foreach (words[i])
        job.act.push_back(words[i][127:0]);
      read_file({folder, "result.hex"}, result_beats, words);
      foreach (words[i])
        job.result.push_back(words[i][127:0]);
    end
  endtask

  // WEIGHT SOURCE
  // Each beat has the cycle from which it may be offered, and a tag whose acceptance cycle is kept.
  logic [263:0]    send_beat [$];
  longint unsigned send_at   [$];
  int              send_tag  [$];
  int              offered_tag = 0;
  longint unsigned accepted_at [3];
  int unsigned     weight_accepted = 0;

  always @(posedge clk) begin
    cycle++;
    if (w_tvalid === 1'b1 && w_tready === 1'b1) begin
      weight_accepted++;
      progress_cycle = cycle;
      if (offered_tag != 0)
        accepted_at[offered_tag] = cycle;
    end
    if (w_tvalid !== 1'b1 || w_tready === 1'b1) begin
      if (send_beat.size() != 0 && send_at[0] <= cycle + 1) begin
        w_tdata     <= send_beat[0][255:0];
        w_tlast     <= send_beat[0][256];
        w_tdest     <= send_beat[0][258:257];
        w_tuser     <= send_beat[0][260:259];
        w_tvalid    <= 1'b1;
        offered_tag  = send_tag[0];
        void'(send_beat.pop_front());
        void'(send_at.pop_front());
        void'(send_tag.pop_front());
      end else begin
        w_tvalid   <= 1'b0;
        offered_tag = 0;
      end
    end
  end

  // Beat i of the list is offered from cycle first + i at the earliest.
  task automatic send(input logic [263:0] beats [$], input int from, input int count, input longint unsigned first, input int first_tag);
    if (first_tag != 0)
      accepted_at[first_tag] = 0;
    for (int i = 0; i < count; i++) begin
      send_beat.push_back(beats[from + i]);
      send_at.push_back(first + longint'(i));
      send_tag.push_back(i == 0 ? first_tag : 0);
    end
  endtask

  task automatic wait_sent(input int unsigned limit, input string what);
    longint unsigned start;
    start = cycle;
    while (send_beat.size() != 0 || w_tvalid === 1'b1) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d weight beats still waiting after %0d cycles", what, send_beat.size() + 1, limit));
        return;
      end
    end
  endtask

  // ACTIVATION SOURCE
  logic [127:0] act_queue [$];

  always @(posedge clk) begin
    if (a_valid === 1'b1 && a_ready === 1'b1)
      progress_cycle = cycle;
    if (a_valid !== 1'b1 || a_ready === 1'b1) begin
      if (act_queue.size() != 0) begin
        a_data  <= act_queue.pop_front();
        a_valid <= 1'b1;
      end else begin
        a_valid <= 1'b0;
      end
    end
  end

  // RESULT CHECKER
  logic [127:0] expected [$];
  string        result_job   = "";
  int unsigned  result_count = 0;
  int unsigned  result_wrong = 0;
  bit           result_hold  = 1'b0;

  always @(posedge clk) begin
    r_tready <= !result_hold;
    if (r_tvalid === 1'b1 && r_tready === 1'b1) begin
      progress_cycle = cycle;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected result beat after %s: %h, r_tlast %b", result_job, r_tdata, r_tlast));
      end else if (r_tdata !== expected[0] || r_tlast !== (expected.size() == 1)) begin
        result_wrong++;
        fail($sformatf("result beat %0d of %s: expected %h r_tlast %b, got %h r_tlast %b",
                       result_count, result_job, expected[0], expected.size() == 1, r_tdata, r_tlast));
        void'(expected.pop_front());
      end else begin
        void'(expected.pop_front());
      end
      result_count++;
    end
  end

  task automatic expect_results(input job_case job);
    expected.delete();
    foreach (job.result[i])
      expected.push_back(job.result[i]);
    result_job   = job.name;
    result_count = 0;
    result_wrong = 0;
  endtask

  // WATCHDOG
  always @(posedge clk) begin
    if (!ended && cycle > progress_cycle + PROGRESS_LIMIT) begin
      max_failures = 1;
      fail($sformatf("watchdog: no transfer and no register answer for %0d cycles", PROGRESS_LIMIT));
    end
    if (!ended && cycle > RUN_LIMIT) begin
      max_failures = 1;
      fail($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT));
    end
    if (rst_n === 1'b1 && $isunknown({w_tready, a_ready, r_tvalid, idle}))
      fail($sformatf("unknown control output: w_tready %b a_ready %b r_tvalid %b idle %b", w_tready, a_ready, r_tvalid, idle));
  end

  // REGISTER HOST
  longint unsigned request_cycle = 0;   // clk cycles counted when reg_req rose
  longint unsigned answer_cycle  = 0;   // and when reg_ack was seen high

  // The host works on the falling reg_clk edge, clear of the rising edge at which the port
  // samples reg_req and moves reg_ack.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] value);
    int unsigned waited;
    value = '0;
    @(negedge reg_clk);
    reg_we        <= write;
    reg_addr      <= address;
    reg_wdata     <= data;
    reg_req       <= 1'b1;
    request_cycle  = cycle;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_LIMIT);
    if (reg_ack !== 1'b1)
      fail($sformatf("register access to %0d: no reg_ack", address));
    value          = reg_rdata;
    answer_cycle   = cycle;
    progress_cycle = cycle;
    reg_req       <= 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_LIMIT);
    if (reg_ack !== 1'b0)
      fail($sformatf("register access to %0d: reg_ack stays high", address));
  endtask

  // clk cycle that follows the reg_clk edge at which the port first sees the request
  longint unsigned sampled_cycle = 0;
  bit              request_seen  = 1'b0;

  always @(posedge reg_clk) begin
    if (reg_req === 1'b1 && !request_seen)
      sampled_cycle = cycle + 1;
    request_seen = reg_req === 1'b1;
  end

  // The next request is sampled by a rising reg_clk edge moved onto the falling clk edge before
  // cycle target. Only the low phase ahead of that edge is stretched, by less than one reg_clk
  // period, which an asynchronous port must take, and the two clocks then keep the same phase
  // whatever came before. The small margin covers rounding of the real times.
  task automatic land_at(input longint unsigned target, input string what);
    real edge_time;
    edge_time = real'(target - 1) * clk_period;
    @(posedge reg_clk);
    while ($realtime + 2.0 * reg_period <= edge_time)
      @(posedge reg_clk);
    if ($realtime + reg_period > edge_time + 0.0005) begin
      fail($sformatf("%s: cycle %0d is too close for a request", what, target));
      return;
    end
    reg_stretch = edge_time - $realtime - reg_period;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, '0, value);
  endtask

  // JOB STEPS
  task automatic configure(input job_case job);
    reg_write(REG_ROWS, job.rows);
    reg_write(REG_COLS, job.cols);
    for (int i = 0; i < 4; i++)
      reg_write(REG_CODE_COUNT_LO + 8'(i), job.code[i]);
  endtask

  task automatic load_activations(input job_case job);
    foreach (job.act[i])
      act_queue.push_back(job.act[i]);
    while (act_queue.size() != 0 || a_valid === 1'b1)
      @(negedge clk);
  endtask

  task automatic start(input job_case job, input string what);
    logic [31:0] status;
    reg_write(REG_CTRL, CTRL_START);
    reg_read(REG_STATUS, status);
    if (status !== STATUS_BUSY && status !== job.status)
      fail($sformatf("%s: START of %s read STATUS %h", what, job.name, status));
  endtask

  task automatic wait_end(input job_case job, input int unsigned limit, output logic [31:0] status);
    longint unsigned first;
    first = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[0] !== 1'b1 || cycle - first > limit)
        break;
    end
  endtask

  task automatic wait_quiet(input int unsigned cycles);
    repeat (cycles)
      @(negedge clk);
  endtask

  task automatic wait_idle(input string what);
    longint unsigned first;
    first = cycle;
    while (idle !== 1'b1) begin
      @(negedge clk);
      if (cycle - first > 1000) begin
        fail($sformatf("idle did not rise %s", what));
        return;
      end
    end
  endtask

  // A completed job: every result beat matched and STATUS DONE.
  task automatic finish(input job_case job, input string what);
    logic [31:0] status;
    wait_end(job, JOB_LIMIT, status);
    if (status !== STATUS_DONE)
      fail($sformatf("%s: %s ended with STATUS %h, expected %h", what, job.name, status, STATUS_DONE));
    else if (result_count != job.result.size() || result_wrong != 0)
      fail($sformatf("%s: %s gave %0d result beats, %0d wrong, expected %0d", what, job.name, result_count, result_wrong, job.result.size()));
  endtask

  // NEXT JOB AT A STOP
  // The next job's stream was offered around the stop and is not sent again before its START.
  // Either it was kept whole, and the job completes, or it was emptied whole, and the job gets
  // no beat until its stream is sent again. A split beat shows as an error or a wrong result.
  int unsigned kept_count    = 0;
  int unsigned emptied_count = 0;

  function automatic string outcome(input bit kept);
    if (kept)
      return "kept";
    return "emptied";
  endfunction

  task automatic judge_next(input job_case next, input string what, input int must, output bit kept);
    logic [31:0]     status;
    longint unsigned first;

    wait_sent(4000, what);
    wait_quiet(50);

    configure(next);
    load_activations(next);
    expect_results(next);
    start(next, what);
    first = cycle;
    do
      reg_read(REG_STATUS, status);
    while (status === STATUS_BUSY && cycle - first < EMPTY_WAIT);

    kept = 1'b0;
    if (status === STATUS_DONE) begin
      kept = 1'b1;
      if (result_count != next.result.size() || result_wrong != 0)
        fail($sformatf("%s: %s done with %0d result beats, %0d wrong", what, next.name, result_count, result_wrong));
    end else if (status !== STATUS_BUSY) begin
      fail($sformatf("%s: beat split, %s stopped with STATUS %h after %0d result beats", what, next.name, status, result_count));
    end else if (result_count != 0) begin
      fail($sformatf("%s: %s gave %0d of %0d result beats and stalled", what, next.name, result_count, next.result.size()));
    end else begin
      send(next.stream, 0, next.stream.size(), cycle + 1, 0);
      finish(next, {what, ", sent again"});
    end

    if (must == 1 && !kept)
      fail($sformatf("%s: the first beat was taken after the ABORT was answered, so it must be kept", what));
    if (must == -1 && kept)
      fail($sformatf("%s: the first beat was taken before the ABORT request, so it must be emptied", what));
    if (kept)
      kept_count++;
    else
      emptied_count++;
    wait_idle({"after ", what});
  endtask

  // The first job gets slice 1's whole segment of set 0 and then a beat of set 1 for slice 1, and
  // the next job's first beat is offered a given number of cycles after that beat. With drain
  // set, the segment's beats have left the distributor before the faulty beat.
  task automatic error_next(input int gap, input bit drain);
    job_case     first;
    job_case     next;
    logic [31:0] status;
    string       what;
    bit          kept;
    int          count;
    longint unsigned stop_at;

    read_case("err_next_set", first);
    read_case("small_a", next);
    what = $sformatf("error, next beat %0d cycles after the faulty one", gap);
    if (!drain)
      what = {what, ", no drain"};
    count = first.stream.size();

    configure(first);
    load_activations(first);
    expect_results(first);
    start(first, what);
    send(first.stream, 0, count - 1, cycle + 1, 0);
    if (drain) begin
      wait_sent(2000, what);
      wait_quiet(QUIET_CYCLES);
    end
    stop_at = drain ? cycle + 2 : send_at[send_at.size() - 1] + 1;
    send(first.stream, count - 1, 1, stop_at, TAG_STOP);
    send(next.stream, 0, next.stream.size(), stop_at + longint'(gap), TAG_NEXT);

    wait_end(first, JOB_LIMIT, status);
    if (status !== first.status)
      fail($sformatf("%s: %s ended with STATUS %h, expected %h", what, first.name, status, first.status));
    wait_sent(4000, what);
    judge_next(next, what, 0, kept);
    $display("STOP %s: accepted %0d cycles apart, %s", what, longint'(accepted_at[TAG_NEXT]) - longint'(accepted_at[TAG_STOP]), outcome(kept));
  endtask

  // The first job has taken its whole stream and waits on held results, so the next job's beats
  // may come at any time. They are offered from a given number of cycles after the one in which
  // the port samples the ABORT request, at the rising reg_clk edge after the request rises. No
  // reg_clk edge meets a rising clk edge, so that cycle is known beforehand and the core's
  // synchronizer takes the request in the next one, whatever the phase of the two clocks.
  task automatic abort_next(input int gap);
    job_case     first;
    job_case     next;
    logic [31:0] status;
    string       what;
    bit          kept;
    int          must;
    longint unsigned predicted;
    longint unsigned sampled;
    longint unsigned request_cycle_of_abort;
    longint unsigned answer_cycle_of_abort;

    read_case("small_b", first);
    read_case("small_a", next);
    what = $sformatf("ABORT, next beat %0d cycles after the request is sampled", gap);

    configure(first);
    load_activations(first);
    expect_results(first);
    result_hold = 1'b1;
    start(first, what);
    send(first.stream, 0, first.stream.size(), cycle + 1, 0);
    wait_sent(2000, what);
    wait_quiet(400);

    @(negedge reg_clk);
    predicted = longint'($rtoi(($realtime + reg_period - clk_period / 2.0) / clk_period)) + 1;
    sampled   = longint'($rtoi(($realtime + 1.5 * reg_period - clk_period / 2.0) / clk_period)) + 1;
    send(next.stream, 0, next.stream.size(), sampled + longint'(gap), TAG_NEXT);
    reg_write(REG_CTRL, CTRL_ABORT);
    request_cycle_of_abort = request_cycle;
    answer_cycle_of_abort  = answer_cycle;
    if (request_cycle_of_abort != predicted)
      fail($sformatf("%s: the request rose in cycle %0d, not %0d as planned", what, request_cycle_of_abort, predicted));
    wait_end(first, JOB_LIMIT, status);
    if (status !== STATUS_ABORTED)
      fail($sformatf("%s: %s ended with STATUS %h, expected %h", what, first.name, status, STATUS_ABORTED));
    wait_sent(4000, what);

    // only the result beat already offered may still leave
    result_hold = 1'b0;
    wait_quiet(QUIET_CYCLES);
    if (result_count > 1)
      fail($sformatf("%s: %0d result beats of %s left after the abort", what, result_count, first.name));

    // a beat taken before the request was held by the running job, one after the answer was not
    must = 0;
    if (accepted_at[TAG_NEXT] < request_cycle_of_abort)
      must = -1;
    if (accepted_at[TAG_NEXT] > answer_cycle_of_abort + 1)
      must = 1;
    judge_next(next, what, must, kept);
    $display("STOP %s: accepted in cycle %0d of the access, answered in %0d, %s", what,
             longint'(accepted_at[TAG_NEXT]) - longint'(request_cycle_of_abort),
             longint'(answer_cycle_of_abort) - longint'(request_cycle_of_abort), outcome(kept));
  endtask

  // FAULT FOUND BEFORE START
  // The faulty stream is sent whole before START, so the job stops in its first cycles. The
  // next job must then run as if nothing had happened.
  task automatic error_start(input string name, input bit stream_first);
    job_case         first;
    job_case         next;
    logic [31:0]     status;
    string           what;
    longint unsigned last_taken;
    int unsigned     taken;

    read_case(name, first);
    read_case("small_a", next);
    what = $sformatf("%s before START, next stream after START", name);
    if (stream_first)
      what = $sformatf("%s before START, next stream before START", name);

    configure(first);
    load_activations(first);
    expect_results(first);
    send(first.stream, 0, first.stream.size(), cycle + 1, 0);

    // 30 cycles after the last beat taken, or after the stream stalled
    taken      = weight_accepted;
    last_taken = cycle;
    while ((send_beat.size() != 0 || w_tvalid === 1'b1) && cycle - last_taken < 30) begin
      @(negedge clk);
      if (weight_accepted != taken) begin
        taken      = weight_accepted;
        last_taken = cycle;
      end
    end
    wait_quiet(30);
    start(first, what);
    wait_end(first, JOB_LIMIT, status);
    if (status !== first.status)
      fail($sformatf("%s: %s ended with STATUS %h, expected %h", what, first.name, status, first.status));
    wait_sent(4000, what);
    wait_quiet(50);
    wait_idle({"after ", what});

    configure(next);
    load_activations(next);
    expect_results(next);
    if (stream_first)
      send(next.stream, 0, next.stream.size(), cycle + 1, 0);
    start(next, what);
    if (!stream_first)
      send(next.stream, 0, next.stream.size(), cycle + 1, 0);
    finish(next, what);
    wait_idle({"after ", what});
    $display("STOP %s: %0d result beats", what, result_count);
  endtask

  // ABORT AND START AROUND A STOP
  // The first job's stream is sent whole before START, so the job stops a fixed number of cycles
  // after its START is sampled. STREAM_WAIT of the job run alone gives that number, because no
  // beat is offered while it is BUSY. The next job is the same matrix under the same registers.
  longint unsigned first_busy = 0;
  logic [31:0]     next_mac   = '0;

  task automatic send_whole(input job_case job, input string what);
    send(job.stream, 0, job.stream.size(), cycle + 1, 0);
    wait_sent(2000, {what, ", stream before START"});
    wait_quiet(30);
  endtask

  task automatic start_landed(input string what, output longint unsigned sampled);
    land_at(cycle + 20, what);
    reg_write(REG_CTRL, CTRL_START);
    sampled = sampled_cycle;
  endtask

  task automatic measure_alone(input job_case first, input job_case next);
    logic [31:0]     status;
    logic [31:0]     count;
    longint unsigned sampled;
    string           what;

    what = $sformatf("%s alone", first.name);
    expect_results(first);
    send_whole(first, what);
    start_landed(what, sampled);
    wait_end(first, JOB_LIMIT, status);
    if (status !== first.status)
      fail($sformatf("%s: STATUS %h, expected %h", what, status, first.status));
    if (result_count != first.result.size() || result_wrong != 0)
      fail($sformatf("%s: %0d result beats, %0d wrong, expected %0d", what, result_count, result_wrong, first.result.size()));
    reg_read(REG_STREAM_WAIT, count);
    first_busy = count;
    $display("STOP %s: STATUS %h, BUSY for %0d cycles, START sampled in cycle %0d", what, status, first_busy, sampled);
    wait_idle({"after ", what});

    what = $sformatf("%s alone", next.name);
    expect_results(next);
    start_landed(what, sampled);
    send(next.stream, 0, next.stream.size(), cycle + 1, 0);
    finish(next, what);
    reg_read(REG_MAC_CYCLES, next_mac);
    if (next_mac < next.rows * next.cols / 64)
      fail($sformatf("%s: MAC_CYCLES %0d below M * K / 64", what, next_mac));
    $display("STOP %s: %0d result beats, MAC_CYCLES %0d", what, result_count, next_mac);
    wait_idle({"after ", what});
  endtask

  // CTRL is written with ABORT and START together, sampled a given number of cycles after the
  // cycle in which the first job stops when run alone. The next job's stream follows the answer.
  task automatic abort_start(input job_case first, input job_case next, input int offset);
    logic [31:0]     status;
    logic [31:0]     mac;
    longint unsigned started;
    longint unsigned landing;
    longint unsigned sampled;
    string           what;

    what = $sformatf("ABORT and START %0d cycles after the stop of %s", offset, first.name);
    expect_results(first);
    send_whole(first, what);
    start_landed(what, started);
    landing = longint'(started) + longint'(first_busy) + longint'(offset);
    land_at(landing, what);
    reg_write(REG_CTRL, CTRL_ABORT | CTRL_START);
    sampled = sampled_cycle;
    if (sampled != landing)
      fail($sformatf("%s: the request was sampled before cycle %0d, not %0d", what, sampled, landing));
    if (result_count > first.result.size() || result_wrong != 0)
      fail($sformatf("%s: %0d result beats of %s, %0d wrong", what, result_count, first.name, result_wrong));

    expect_results(next);
    send(next.stream, 0, next.stream.size(), cycle + 1, 0);
    wait_end(next, JOB_LIMIT, status);
    reg_read(REG_MAC_CYCLES, mac);
    if (status !== STATUS_DONE)
      fail($sformatf("%s: %s ended with STATUS %h after %0d result beats, expected %h", what, next.name, status, result_count, STATUS_DONE));
    else if (result_count != next.result.size() || result_wrong != 0)
      fail($sformatf("%s: %s gave %0d result beats, %0d wrong, expected %0d", what, next.name, result_count, result_wrong, next.result.size()));
    if (mac !== next_mac)
      fail($sformatf("%s: MAC_CYCLES of %s %0d, alone %0d", what, next.name, mac, next_mac));
    $display("STOP %s: sampled in cycle %0d, %0d after the START, %s STATUS %h, %0d result beats, MAC_CYCLES %0d",
             what, sampled, sampled - started, next.name, status, result_count, mac);
    wait_idle({"after ", what});
  endtask

  // TESTS
  task automatic test_error_next();
    for (int gap = 1; gap <= 10; gap++)
      error_next(gap, 1'b1);
    for (int gap = 1; gap <= 4; gap++)
      error_next(gap, 1'b0);
  endtask

  task automatic test_abort_next();
    for (int gap = -8; gap <= 26; gap++)
      abort_next(gap);
    for (int gap = 34; gap <= 46; gap += 4)
      abort_next(gap);
  endtask

  task automatic test_error_start();
    string names [5];
    names = '{"err_set_early", "err_no_header", "err_headers", "err_payload", "err_unequal_round"};
    foreach (names[i]) begin
      error_start(names[i], 1'b1);
      error_start(names[i], 1'b0);
    end
  endtask

  // The first job's fault lies in set 1, so it is found while set 0 is being multiplied.
  task automatic test_abort_start_error();
    job_case first;
    job_case next;
    read_case("err_offset_set1", first);
    read_case("m64_k128_sets", next);
    configure(first);
    load_activations(first);
    measure_alone(first, next);
    for (int offset = -36; offset <= 15; offset++)
      abort_start(first, next, offset);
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
    void'($value$plusargs("reg_phase_ns=%f", reg_phase));
    $display("test %s, clk %0.3f ns, reg_clk %0.3f ns from %0.3f ns", test_name, clk_period, reg_period, reg_phase);

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(reg_phase);
        forever begin
          #(reg_period / 2.0);
          reg_clk = 1'b1;
          #(reg_period / 2.0);
          reg_clk = 1'b0;
          if (reg_stretch > 0.0)
            #(reg_stretch);
          reg_stretch = 0.0;
        end
      end
    join_none

    repeat (6)
      @(posedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (5)
      @(negedge clk);
    rst_n = 1'b1;
    wait_idle("after reset");

    case (test_name)
      "error_next":        test_error_next();
      "abort_next":        test_abort_next();
      "error_start":       test_error_start();
      "abort_start_error": test_abort_start_error();
      default:             fail($sformatf("unknown test %s", test_name));
    endcase

    if (test_name == "error_next" || test_name == "abort_next")
      $display("STOP next job kept %0d times, emptied %0d times", kept_count, emptied_count);
    wait_quiet(20);
    end_run();
  end

endmodule
