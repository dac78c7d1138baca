`timescale 1ns/1ps

module gemv_engine_tb;

  // REGISTER MAP
  localparam logic [7:0] REG_CTRL           = 8'd0;
  localparam logic [7:0] REG_STATUS         = 8'd1;
  localparam logic [7:0] REG_ROWS           = 8'd2;
  localparam logic [7:0] REG_COLS           = 8'd3;
  localparam logic [7:0] REG_CODE_COUNT_LO  = 8'd4;
  localparam logic [7:0] REG_CODE_COUNT_HI  = 8'd5;
  localparam logic [7:0] REG_CODE_SYMBOL_LO = 8'd6;
  localparam logic [7:0] REG_CODE_SYMBOL_HI = 8'd7;
  localparam logic [7:0] REG_MAC_CYCLES     = 8'd8;
  localparam logic [7:0] REG_STREAM_WAIT    = 8'd9;

  localparam logic [31:0] CTRL_START     = 32'h1;
  localparam logic [31:0] CTRL_ABORT     = 32'h2;
  localparam logic [31:0] STATUS_BUSY    = 32'h1;
  localparam logic [31:0] STATUS_DONE    = 32'h2;
  localparam logic [31:0] STATUS_ABORTED = 32'h8;

  // CHECK LIMITS
  localparam real    RATE_GOAL      = 63.4;     // weights a cycle over the MAC window
  localparam int     WAKE_CYCLES    = 4;
  localparam int     STREAM_DELAY   = 64;       // cycles from START to the workload's stream
  localparam int     PAUSE_CYCLES   = 11;       // cycles of each pause in the stream_wait run
  localparam int     END_FIRST      = 4;        // clk edges from reg_req to the release of the last
  localparam int     END_LAST       = 13;       // result beat, swept over the jobs of the stream_wait run
  localparam int     PROGRESS_LIMIT = 4000;     // clk cycles without a transfer on any port
  localparam int     REG_LIMIT      = 400;      // reg_clk cycles for one handshake phase
  localparam longint RUN_LIMIT      = 2000000;  // clk cycles in one run
  localparam longint WAIT_LIMIT     = 64'hFFFF_FFFF;
  localparam int     WAIT_HISTORY   = 16384;    // clk cycles of STREAM_WAIT bounds kept for reads

  localparam int FILE_ACT    = 0;
  localparam int FILE_STREAM = 1;
  localparam int FILE_RESULT = 2;
  localparam int FILE_META   = 3;

  typedef struct {
    string       name;
    int unsigned rows;
    int unsigned cols;
    logic [31:0] count_lo;
    logic [31:0] count_hi;
    logic [31:0] symbol_lo;
    logic [31:0] symbol_hi;
    int unsigned beats;
    int unsigned act_words;
    int unsigned result_beats;
    logic [31:0] status;
    bit          start_ok;
    int unsigned weights;
    int unsigned stream_bits;
    bit          goal;
  } job_t;

  // OPTIONS
  string       test_name    = "workload";
  string       case_root    = "tests/cases";
  int unsigned seed         = 0;
  int unsigned max_failures = 1;

  // CLOCKS AND RESETS
  real  clk_period = 0.714;
  real  reg_period = 5.03;                 // not a multiple of the core period, so the phase walks
  real  reg_phase  = 1.0;
  logic clk        = 1'b0;
  logic reg_clk    = 1'b0;
  logic rst_n      = 1'b0;
  logic reg_rst_n  = 1'b0;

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
  logic         r_tready  = 1'b0;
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

  // TRAFFIC SETTINGS
  int unsigned weight_gap_percent   = 0;
  int unsigned act_gap_percent      = 0;
  int unsigned result_stall_percent = 0;
  bit          reg_stalls           = 1'b0;
  bit          input_noise          = 1'b0;   // random data on idle inputs

  logic [31:0] weight_random = 32'h1;
  logic [31:0] act_random    = 32'h2;
  logic [31:0] result_random = 32'h3;
  logic [31:0] reg_random    = 32'h4;

  // RUN STATE
  string           fail_messages [$];
  int unsigned     fail_raised = 0;
  int unsigned     failures = 0;
  bit              ended    = 1'b0;
  longint unsigned cycle    = 0;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] text_hash(input string text);
    logic [31:0] value;
    value = 32'h811c9dc5;
    for (int i = 0; i < text.len(); i++)
      value = (value ^ 32'(text[i])) * 32'h01000193;
    return value;
  endfunction

  task automatic end_run();
    if (ended)
      return;
    ended = 1'b1;
    if (fail_raised == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d check(s) failed in test %s", fail_raised, test_name);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  // Checks only queue their message, and one process reports it, to keep every call site small.
  task automatic fail(input string message);
    fail_messages.push_back(message);
    fail_raised++;
  endtask

  initial begin : reporter
    forever begin
      wait (fail_raised != failures);
      while (fail_messages.size() != 0) begin
        failures++;
        if (!ended)
          $display("BENCH FAIL at cycle %0d (%0.3f ns): %s", cycle, $realtime, fail_messages.pop_front());
        if (failures >= max_failures)
          end_run();
      end
    end
  end

  // WEIGHT SOURCE
  logic [263:0] weight_queue [$];
  int unsigned  weight_accepted = 0;
  int unsigned  weight_limit    = '1;   // the source pauses once this many beats are taken
  int unsigned  weight_waits    = 0;    // cycles in which an offered beat was not taken
  int unsigned  weight_pause_at [$];   // accepted beat counts after which the source pauses
  int unsigned  weight_pause    = 0;    // cycles of each pause
  int unsigned  weight_paused   = 0;    // cycles left of the current pause
  logic [263:0] weight_beat;

  always @(posedge clk) begin
    if (w_tvalid === 1'b1 && w_tready === 1'b1)
      weight_accepted++;
    if (w_tvalid === 1'b1 && w_tready !== 1'b1)
      weight_waits++;
    if (w_tvalid !== 1'b1 || w_tready === 1'b1) begin
      weight_random = next_random(weight_random);
      if (weight_paused == 0 && weight_pause_at.size() != 0 && weight_accepted >= weight_pause_at[0]) begin
        void'(weight_pause_at.pop_front());
        weight_paused = weight_pause;
      end
      if (weight_paused != 0) begin
        weight_paused--;
        w_tvalid <= 1'b0;
      end else if (weight_queue.size() != 0 && weight_accepted < weight_limit && weight_random % 100 >= weight_gap_percent) begin
        weight_beat = weight_queue.pop_front();
        w_tdata  <= weight_beat[255:0];
        w_tlast  <= weight_beat[256];
        w_tdest  <= weight_beat[258:257];
        w_tuser  <= weight_beat[260:259];
        w_tvalid <= 1'b1;
      end else begin
        w_tvalid <= 1'b0;
        if (input_noise) begin
          w_tdata <= {8{next_random(weight_random ^ 32'h5a5a5a5a)}};
          w_tlast <= weight_random[7];
          w_tdest <= weight_random[9:8];
          w_tuser <= weight_random[11:10];
        end
      end
    end
  end

  // ACTIVATION SOURCE
  logic [127:0] act_queue [$];

  always @(posedge clk) begin
    if (a_valid !== 1'b1 || a_ready === 1'b1) begin
      act_random = next_random(act_random);
      if (act_queue.size() != 0 && act_random % 100 >= act_gap_percent) begin
        a_data  <= act_queue.pop_front();
        a_valid <= 1'b1;
      end else begin
        a_valid <= 1'b0;
        if (input_noise)
          a_data <= {4{next_random(act_random ^ 32'h3c3c3c3c)}};
      end
    end
  end

  // RESULT SINK AND CHECKER
  logic [127:0] expected_data [$];
  bit           expected_last [$];
  string        result_case     = "";
  int unsigned  result_index    = 0;    // beats of the current job taken so far
  bit           result_last_seen = 1'b0;
  real          result_last_ns  = 0.0;
  bit           job_window      = 1'b0; // a job is known to be running
  logic [127:0] expected_beat;
  bit           expected_tlast;
  bit           result_hold     = 1'b0; // hold r_tready low before the beat numbered result_held
  int unsigned  result_held     = 0;

  always @(posedge clk) begin
    if (core_armed && r_tvalid === 1'b1 && r_tready === 1'b1) begin
      if (expected_data.size() == 0) begin
        fail($sformatf("unexpected result beat %0d after %s: got %h, r_tlast %b", result_index, result_case, r_tdata, r_tlast));
      end else begin
        expected_beat  = expected_data.pop_front();
        expected_tlast = expected_last.pop_front();
        if (r_tdata !== expected_beat || r_tlast !== expected_tlast)
          fail($sformatf("result beat %0d of %s: expected %h r_tlast %b, got %h r_tlast %b",
                         result_index, result_case, expected_beat, expected_tlast, r_tdata, r_tlast));
        if (expected_tlast) begin
          result_last_seen = 1'b1;
          result_last_ns   = $realtime;
          job_window       = 1'b0;
        end
      end
      result_index++;
    end
    result_random = next_random(result_random);
    r_tready <= result_random % 100 >= result_stall_percent && !(result_hold && result_index == result_held);
  end

  // CORE-DOMAIN MONITOR
  int unsigned     core_low_run  = 0;
  int unsigned     core_high_run = 0;
  bit              core_window   = 1'b0;  // reset has acted, so the core's ports must be quiet
  bit              core_armed    = 1'b0;  // the first reset has acted
  int unsigned     wake_count    = 0;
  logic            last_rst_n    = 1'b0;
  logic            last_r_tvalid = 1'b0;
  logic            last_r_tready = 1'b0;
  logic            last_r_tlast  = 1'b0;
  logic [127:0]    last_r_tdata  = '0;
  longint unsigned progress_cycle     = 0;
  longint unsigned reg_progress_cycle = 0;

  always @(posedge clk) begin
    cycle++;

    // reset window, from the second edge after rst_n falls to the second after it rises
    if (rst_n !== 1'b1) begin
      core_low_run++;
      core_high_run = 0;
      if (core_low_run >= 3) begin
        core_window = 1'b1;
        core_armed  = 1'b1;
      end
    end else begin
      core_low_run = 0;
      core_high_run++;
      if (core_high_run > 2)
        core_window = 1'b0;
    end

    if (core_window) begin
      if (w_tready !== 1'b0)
        fail($sformatf("w_tready is %b during core reset", w_tready));
      if (a_ready !== 1'b0)
        fail($sformatf("a_ready is %b during core reset", a_ready));
      if (r_tvalid !== 1'b0)
        fail($sformatf("r_tvalid is %b during core reset", r_tvalid));
      if (idle !== 1'b0)
        fail($sformatf("idle is %b during core reset", idle));
    end

    // unknown control outputs
    if (core_armed) begin
      if ($isunknown({w_tready, a_ready, r_tvalid, idle}))
        fail($sformatf("unknown control output: w_tready %b a_ready %b r_tvalid %b idle %b", w_tready, a_ready, r_tvalid, idle));
      if (r_tvalid === 1'b1 && $isunknown({r_tlast, r_tdata}))
        fail($sformatf("unknown result beat: r_tlast %b r_tdata %h", r_tlast, r_tdata));
    end

    // a running job holds the activation port and is not idle
    if (job_window && !core_window && rst_n === 1'b1) begin
      if (a_ready !== 1'b0)
        fail("a_ready is high while a job is running");
      if (idle !== 1'b0)
        fail("idle is high while a job is running");
    end

    // wake-up: a beat offered while idle is taken within WAKE_CYCLES cycles
    if (core_armed && !core_window && rst_n === 1'b1) begin
      if (wake_count != 0) begin
        if (w_tvalid === 1'b1 && w_tready === 1'b1) begin
          wake_count = 0;
        end else begin
          wake_count++;
          if (wake_count >= WAKE_CYCLES) begin
            fail($sformatf("weight beat offered while idle was not accepted within %0d cycles", WAKE_CYCLES));
            wake_count = 0;
          end
        end
      end else if (w_tvalid === 1'b1 && idle === 1'b1 && w_tready !== 1'b1) begin
        wake_count = 1;
      end
    end else begin
      wake_count = 0;
    end

    // AXI4-Stream rules on the result drain
    if (core_armed && rst_n === 1'b1 && last_rst_n === 1'b1 && last_r_tvalid === 1'b1 && last_r_tready !== 1'b1) begin
      if (r_tvalid !== 1'b1)
        fail("r_tvalid fell before the result beat was accepted");
      else if (r_tdata !== last_r_tdata || r_tlast !== last_r_tlast)
        fail($sformatf("result beat changed while waiting: %h r_tlast %b became %h r_tlast %b", last_r_tdata, last_r_tlast, r_tdata, r_tlast));
    end
    last_rst_n    = rst_n;
    last_r_tvalid = r_tvalid;
    last_r_tready = r_tready;
    last_r_tdata  = r_tdata;
    last_r_tlast  = r_tlast;

    // watchdog
    if ((w_tvalid === 1'b1 && w_tready === 1'b1) || (a_valid === 1'b1 && a_ready === 1'b1) || (r_tvalid === 1'b1 && r_tready === 1'b1))
      progress_cycle = cycle;
    if (reg_progress_cycle > progress_cycle)
      progress_cycle = reg_progress_cycle;
    if (cycle > progress_cycle + 64'(PROGRESS_LIMIT)) begin
      max_failures = 1;
      fail($sformatf("watchdog: no transfer on any port for %0d cycles", PROGRESS_LIMIT));
    end
    if (cycle > 64'(RUN_LIMIT)) begin
      max_failures = 1;
      fail($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT));
    end
  end

  // STREAM_WAIT BOUNDS
  // BUSY is not seen from the ports, so the bench keeps a lower and an upper bound on the count,
  // from the register handshakes and the last result beat.
  bit              wait_maybe       = 1'b0;   // BUSY may be 1 in this cycle
  bit              wait_sure        = 1'b0;   // BUSY is certainly 1
  bit              wait_ending      = 1'b0;   // the last result beat was taken in the cycle before
  bit              wait_error_job   = 1'b0;   // the running job is expected to stop on an error
  bit              start_expected   = 1'b1;   // the next START is expected to be accepted
  longint unsigned wait_low         = 0;      // counted cycles up to this one, at least
  longint unsigned wait_high        = 0;      // and at most
  longint unsigned wait_low_seen [WAIT_HISTORY];
  longint unsigned wait_high_seen [WAIT_HISTORY];
  longint unsigned wait_reset_cycle = 0;      // last cycle with rst_n low
  longint unsigned wait_quiet_cycle = 0;      // BUSY is 0 from this cycle on, while wait_maybe is 0
  longint unsigned host_request_cycle = 0;
  longint unsigned host_answer_cycle  = 0;

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      wait_low         = 0;
      wait_high        = 0;
      wait_maybe       = 1'b0;
      wait_sure        = 1'b0;
      wait_ending      = 1'b0;
      wait_reset_cycle = cycle;
      wait_quiet_cycle = cycle;
    end else begin
      if (wait_maybe && w_tvalid === 1'b0 && wait_high < WAIT_LIMIT)
        wait_high++;
      if (wait_sure && w_tvalid === 1'b0 && wait_low < WAIT_LIMIT)
        wait_low++;
      if (wait_ending) begin
        wait_maybe       = 1'b0;
        wait_sure        = 1'b0;
        wait_ending      = 1'b0;
        wait_quiet_cycle = cycle + 1;
      end
      if (wait_sure && r_tvalid === 1'b1 && r_tready === 1'b1 && r_tlast === 1'b1)
        wait_ending = 1'b1;
    end
    wait_low_seen[cycle % WAIT_HISTORY]  = wait_low;
    wait_high_seen[cycle % WAIT_HISTORY] = wait_high;
  end

  // Register requests seen by the STREAM_WAIT bounds, at the raising of reg_req.
  task automatic wait_request(input bit write, input logic [7:0] address, input logic [31:0] data);
    if (!write || address != REG_CTRL)
      return;
    if (data[0] && start_expected && (!wait_sure || data[1])) begin
      wait_low         = 0;
      wait_high        = 0;
      wait_maybe       = 1'b1;
      wait_sure        = 1'b0;
      wait_ending      = 1'b0;
    end else if (data[1]) begin
      wait_sure = 1'b0;
    end
  endtask

  // And at its acknowledge.
  task automatic wait_answer(input bit write, input logic [7:0] address, input logic [31:0] data, input logic [31:0] value);
    if (write && address == REG_CTRL && data[0] && start_expected && wait_maybe && !wait_error_job && (!wait_sure || data[1]))
      wait_sure = 1'b1;
    if (!write && address == REG_STATUS && value[0] === 1'b0 && wait_maybe) begin
      wait_maybe       = 1'b0;
      wait_sure        = 1'b0;
      wait_ending      = 1'b0;
      wait_quiet_cycle = cycle + 1;
    end
  endtask

  // A read carried out by the core in cycle n returns the count up to n - 2. The core takes the
  // request after the reg_clk edge that raised it and before the one that saw the acknowledge,
  // and after any core reset in between.
  longint unsigned wait_read_low  = 0;   // bounds of the last STREAM_WAIT read
  longint unsigned wait_read_high = 0;

  task automatic check_stream_wait(input logic [31:0] value, input longint unsigned requested, input longint unsigned answered);
    longint unsigned first;
    longint unsigned last;
    first = requested > 0 ? requested - 1 : 0;
    last  = answered > 2 ? answered - 2 : 0;
    if (wait_reset_cycle >= first)
      first = wait_reset_cycle;
    wait_read_low  = WAIT_LIMIT;
    wait_read_high = 0;
    if (last < first || last - first >= WAIT_HISTORY) begin
      fail($sformatf("STREAM_WAIT read between cycles %0d and %0d cannot be judged", requested, answered));
      return;
    end
    for (longint unsigned n = first; n <= last; n++) begin
      if (wait_low_seen[n % WAIT_HISTORY] < wait_read_low)
        wait_read_low = wait_low_seen[n % WAIT_HISTORY];
      if (wait_high_seen[n % WAIT_HISTORY] > wait_read_high)
        wait_read_high = wait_high_seen[n % WAIT_HISTORY];
    end
    if ($isunknown(value) || 64'(value) < wait_read_low || 64'(value) > wait_read_high) begin
      fail($sformatf("STREAM_WAIT read %0d, expected %0d to %0d", value, wait_read_low, wait_read_high));
      return;
    end

    // A read after the job has ended gives the final count, which every later read must return.
    if (!wait_maybe && first >= wait_quiet_cycle) begin
      wait_low  = 64'(value);
      wait_high = 64'(value);
    end
  endtask

  // REGISTER-DOMAIN MONITOR
  int unsigned reg_low_run       = 0;
  int unsigned reg_high_run      = 0;
  bit          reg_window        = 1'b0;
  bit          reg_armed         = 1'b0;
  int unsigned core_reset_edges  = 0;     // reg_clk edges that saw rst_n low
  bit          reg_read_active   = 1'b0;
  logic        last_reg_ack      = 1'b0;
  logic [31:0] last_reg_rdata    = '0;

  always @(posedge reg_clk) begin
    // the front end's registers clear on the third edge, after the two-stage synchronizer
    if (reg_rst_n !== 1'b1) begin
      reg_low_run++;
      reg_high_run = 0;
      if (reg_low_run >= 4) begin
        reg_window = 1'b1;
        reg_armed  = 1'b1;
      end
    end else begin
      reg_low_run = 0;
      reg_high_run++;
      if (reg_high_run > 2)
        reg_window = 1'b0;
    end
    if (rst_n !== 1'b1)
      core_reset_edges++;
    else
      core_reset_edges = 0;

    if (reg_window) begin
      if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack is %b during register reset", reg_ack));
      if (reg_rdata !== '0)
        fail($sformatf("reg_rdata is %h during register reset", reg_rdata));
    end
    if (reg_armed && $isunknown(reg_ack))
      fail("reg_ack is unknown");

    // four-phase handshake
    if (reg_armed && reg_rst_n === 1'b1) begin
      if (reg_ack === 1'b1 && last_reg_ack !== 1'b1) begin
        reg_progress_cycle = cycle;
        if (reg_req !== 1'b1)
          fail("reg_ack rose without reg_req");
        if (core_reset_edges > 4)
          fail("reg_ack rose while the core was in reset");
      end
      if (reg_ack === 1'b0 && last_reg_ack === 1'b1) begin
        reg_progress_cycle = cycle;
        if (reg_req !== 1'b0)
          fail("reg_ack fell while reg_req was still high");
      end
      if (reg_ack === 1'b1 && last_reg_ack === 1'b1 && reg_read_active && reg_rdata !== last_reg_rdata)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", last_reg_rdata, reg_rdata));
    end
    last_reg_ack   = reg_ack;
    last_reg_rdata = reg_rdata;
  end

  // REGISTER HOST
  // The register port is driven by one clocked process, like the other inputs, and the tasks
  // below hand it their accesses. An access that meets a register reset is abandoned, as the
  // host's own side of the port is reset with it.
  localparam int HOST_IDLE    = 0;
  localparam int HOST_GAP     = 1;
  localparam int HOST_REQUEST = 2;
  localparam int HOST_HOLD    = 3;
  localparam int HOST_RELEASE = 4;

  bit          host_busy      = 1'b0;
  bit          host_write     = 1'b0;
  logic [7:0]  host_address   = '0;
  logic [31:0] host_data      = '0;
  logic [31:0] host_read_data = '0;
  bit          host_completed = 1'b0;
  int          host_state     = HOST_IDLE;
  int unsigned host_delay     = 0;
  int unsigned host_waited    = 0;

  always @(posedge reg_clk) begin
    if (host_state == HOST_IDLE && host_busy) begin
      host_read_data = '0;
      host_completed = 1'b0;
      host_delay     = 0;
      if (reg_stalls) begin
        reg_random = next_random(reg_random);
        host_delay = reg_random % 4;
      end
      host_state = HOST_GAP;
    end

    if (host_state == HOST_GAP) begin
      if (host_delay != 0) begin
        host_delay--;
      end else begin
        reg_we          <= host_write;
        reg_addr        <= host_address;
        reg_wdata       <= host_data;
        reg_req         <= 1'b1;
        reg_read_active  = !host_write;
        host_waited      = 0;
        host_state       = HOST_REQUEST;
        host_request_cycle = cycle;
        wait_request(host_write, host_address, host_data);
      end
    end else if (host_state == HOST_REQUEST) begin
      host_waited++;
      if (reg_rst_n !== 1'b1 || host_waited > REG_LIMIT) begin
        if (reg_rst_n === 1'b1)
          fail($sformatf("register %s of %0d: no reg_ack after %0d reg_clk cycles", host_write ? "write" : "read", host_address, REG_LIMIT));
        reg_req        <= 1'b0;
        reg_read_active = 1'b0;
        host_state      = HOST_IDLE;
        host_busy       = 1'b0;
      end else if (reg_ack === 1'b1) begin
        host_read_data = reg_rdata;
        host_delay     = 0;
        host_answer_cycle = cycle;
        wait_answer(host_write, host_address, host_data, host_read_data);
        if (reg_stalls) begin
          reg_random = next_random(reg_random);
          host_delay = reg_random % 3;
        end
        host_state = HOST_HOLD;
      end
    end

    if (host_state == HOST_HOLD) begin
      if (host_delay != 0) begin
        host_delay--;
      end else begin
        reg_req <= 1'b0;
        if (reg_stalls) begin
          reg_random = next_random(reg_random);
          reg_we    <= reg_random[0];
          reg_addr  <= reg_random[15:8];
          reg_wdata <= next_random(reg_random);
        end
        host_waited = 0;
        host_state  = HOST_RELEASE;
      end
    end else if (host_state == HOST_RELEASE) begin
      host_waited++;
      if (reg_rst_n !== 1'b1 || reg_ack === 1'b0 || host_waited > REG_LIMIT) begin
        if (reg_rst_n === 1'b1 && reg_ack !== 1'b0)
          fail($sformatf("register access to %0d: reg_ack still high %0d reg_clk cycles after reg_req fell", host_address, REG_LIMIT));
        reg_read_active = 1'b0;
        host_completed  = 1'b1;
        host_state      = HOST_IDLE;
        host_busy       = 1'b0;
      end
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    host_write   = write;
    host_address = address;
    host_data    = data;
    host_busy    = 1'b1;
    wait (!host_busy);
    read_data = host_read_data;
    completed = host_completed;
    if (completed && !write && address == REG_STREAM_WAIT)
      check_stream_wait(read_data, host_request_cycle, host_answer_cycle);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          completed;
    reg_access(1'b1, address, data, unused, completed);
    if (!completed)
      fail($sformatf("register write to %0d did not complete", address));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit completed;
    reg_access(1'b0, address, '0, data, completed);
    if (!completed)
      fail($sformatf("register read of %0d did not complete", address));
  endtask

  task automatic reg_check(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %0d read %h, expected %h", what, address, value, expected));
  endtask

  // CASE FILES
  // Case files are read by one process for the same reason as the register host.
  bit          file_busy  = 1'b0;
  logic [31:0] meta_words [14];
  string       file_path  = "";
  int unsigned file_count = 0;
  int          file_kind  = 0;

  initial begin : file_reader
    int           handle;
    int           code;
    logic [263:0] word;
    forever begin
      wait (file_busy);
      handle = $fopen(file_path, "r");
      if (handle == 0) begin
        fail($sformatf("cannot open %s", file_path));
      end else begin
        for (int unsigned i = 0; i < file_count; i++) begin
          word = '0;
          code = $fscanf(handle, "%h", word);
          if (code != 1) begin
            fail($sformatf("%s holds %0d words, its meta.hex says %0d", file_path, i, file_count));
            break;
          end
          case (file_kind)
            FILE_META:   meta_words[i] = word[31:0];
            FILE_ACT:    act_queue.push_back(word[127:0]);
            FILE_STREAM: weight_queue.push_back(word);
            default: begin
              expected_data.push_back(word[127:0]);
              expected_last.push_back(1'b0);
            end
          endcase
        end
        code = $fscanf(handle, "%h", word);
        if (code == 1)
          fail($sformatf("%s holds more words than its meta.hex says (%0d)", file_path, file_count));
        $fclose(handle);
      end
      file_busy = 1'b0;
    end
  end

  task automatic read_words(input string name, input string file, input int unsigned count, input int kind);
    file_path  = {case_root, "/", name, "/", file};
    file_count = count;
    file_kind  = kind;
    file_busy  = 1'b1;
    wait (!file_busy);
  endtask

  task automatic read_case(input string name, output job_t job);
    logic [31:0] meta [14];
    foreach (meta_words[i])
      meta_words[i] = '0;
    read_words(name, "meta.hex", 14, FILE_META);
    meta = meta_words;

    job.name         = name;
    job.rows         = meta[0];
    job.cols         = meta[1];
    job.count_lo     = meta[2];
    job.count_hi     = meta[3];
    job.symbol_lo    = meta[4];
    job.symbol_hi    = meta[5];
    job.beats        = meta[6];
    job.act_words    = meta[7];
    job.result_beats = meta[8];
    job.status       = meta[9];
    job.start_ok     = meta[10][0];
    job.weights      = meta[11];
    job.stream_bits  = meta[12];
    job.goal         = meta[13][0];

    if (job.weights != job.rows * job.cols || job.stream_bits != job.beats * 256 || job.act_words != job.cols / 4)
      fail($sformatf("case %s: meta.hex is not consistent", name));
    if (job.status == STATUS_DONE && job.result_beats != job.rows / 2)
      fail($sformatf("case %s: a completed job needs M/2 result beats", name));
  endtask

  task automatic push_stream(input job_t job);
    read_words(job.name, "stream.hex", job.beats, FILE_STREAM);
  endtask

  task automatic push_activations(input job_t job);
    read_words(job.name, "act.hex", job.act_words, FILE_ACT);
  endtask

  task automatic expect_results(input job_t job);
    if (expected_data.size() != 0)
      fail($sformatf("%0d result beats of %s never came", expected_data.size(), result_case));
    expected_data.delete();
    expected_last.delete();
    result_case      = job.name;
    result_index     = 0;
    result_last_seen = 1'b0;
    read_words(job.name, "result.hex", job.result_beats, FILE_RESULT);
    if (job.status == STATUS_DONE && expected_last.size() != 0)
      expected_last[expected_last.size() - 1] = 1'b1;
  endtask

  // WAITS
  function automatic longint unsigned job_cycle_limit(input job_t job);
    return 64'(job.weights) / 4 + 64'(job.beats) * 8 + 20000;
  endfunction

  task automatic wait_activations();
    while (act_queue.size() != 0 || a_valid === 1'b1)
      @(posedge clk);
  endtask

  task automatic wait_stream_sent();
    while (weight_queue.size() != 0 || w_tvalid === 1'b1)
      @(posedge clk);
  endtask

  task automatic wait_idle(input int unsigned limit, input string what);
    int unsigned waited;
    waited = 0;
    while (idle !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("idle did not rise within %0d cycles %s", limit, what));
        return;
      end
    end
  endtask

  // The drain is empty once r_tvalid has stayed low for a while; beats still expected then never came.
  task automatic drain_results();
    int unsigned quiet;
    quiet = 0;
    while (quiet < 32) begin
      @(posedge clk);
      if (r_tvalid === 1'b1)
        quiet = 0;
      else
        quiet++;
    end
    expected_data.delete();
    expected_last.delete();
  endtask

  task automatic poll_end(input job_t job, input longint unsigned start_cycle, output logic [31:0] status);
    longint unsigned limit;
    limit = job_cycle_limit(job);
    forever begin
      reg_read(REG_STATUS, status);
      if (status[0] !== 1'b1)
        break;
      if (status !== STATUS_BUSY)
        fail($sformatf("%s: STATUS %h while BUSY, expected %h", job.name, status, STATUS_BUSY));
      if (cycle - start_cycle > limit) begin
        fail($sformatf("%s: still BUSY after %0d cycles", job.name, limit));
        return;
      end
    end
  endtask

  // JOB STEPS
  int unsigned job_waits_start = 0;

  task automatic do_configure(input job_t job);
    reg_write(REG_ROWS, job.rows);
    reg_write(REG_COLS, job.cols);
    reg_write(REG_CODE_COUNT_LO, job.count_lo);
    reg_write(REG_CODE_COUNT_HI, job.count_hi);
    reg_write(REG_CODE_SYMBOL_LO, job.symbol_lo);
    reg_write(REG_CODE_SYMBOL_HI, job.symbol_hi);
  endtask

  task automatic load_activations(input job_t job);
    push_activations(job);
    wait_activations();
  endtask

  task automatic do_start_job(input job_t job);
    logic [31:0] status;
    logic [31:0] mac_before;
    logic [31:0] mac_after;
    logic [31:0] wait_before;
    logic [31:0] wait_after;
    mac_before  = '0;
    wait_before = '0;
    if (!job.start_ok) begin
      reg_read(REG_MAC_CYCLES, mac_before);
      reg_read(REG_STREAM_WAIT, wait_before);
    end
    start_expected = job.start_ok;
    wait_error_job = job.status != STATUS_DONE;
    reg_write(REG_CTRL, CTRL_START);
    start_expected = 1'b1;
    job_waits_start = weight_waits;
    reg_read(REG_STATUS, status);
    if (job.start_ok && job.status == STATUS_DONE && status === STATUS_BUSY && !result_last_seen)
      job_window = 1'b1;
    if (job.start_ok) begin
      if (status !== STATUS_BUSY && status !== job.status)
        fail($sformatf("START of %s: STATUS %h, expected BUSY (%h) or %h", job.name, status, STATUS_BUSY, job.status));
    end else begin
      if (status !== job.status)
        fail($sformatf("START of %s must be rejected: STATUS %h, expected %h", job.name, status, job.status));
      reg_read(REG_MAC_CYCLES, mac_after);
      if (mac_after !== mac_before)
        fail($sformatf("rejected START of %s changed MAC_CYCLES from %0d to %0d", job.name, mac_before, mac_after));
      reg_read(REG_STREAM_WAIT, wait_after);
      if (wait_after !== wait_before)
        fail($sformatf("rejected START of %s changed STREAM_WAIT from %0d to %0d", job.name, wait_before, wait_after));
    end
  endtask

  task automatic do_finish_job(input job_t job, input bit goal_applies, input bit print_figures);
    longint unsigned start_cycle;
    longint unsigned limit;
    logic [31:0]     status;
    logic [31:0]     mac_cycles;
    logic [31:0]     stream_wait;
    real             rate;
    real             bits;
    start_cycle = cycle;
    limit       = job_cycle_limit(job);
    while (result_index < job.result_beats) begin
      @(posedge clk);
      if (cycle - start_cycle > limit) begin
        fail($sformatf("%s: %0d of %0d result beats after %0d cycles", job.name, result_index, job.result_beats, limit));
        return;
      end
    end
    poll_end(job, start_cycle, status);
    if (status !== job.status)
      fail($sformatf("%s: STATUS %h at the end, expected %h", job.name, status, job.status));
    if (result_index != job.result_beats)
      fail($sformatf("%s: %0d result beats, expected %0d", job.name, result_index, job.result_beats));

    reg_read(REG_MAC_CYCLES, mac_cycles);
    if (mac_cycles == 0 || mac_cycles < job.weights / 64) begin
      fail($sformatf("%s: MAC_CYCLES %0d is below the %0d cycles that 64 weights a cycle need", job.name, mac_cycles, job.weights / 64));
      return;
    end
    reg_read(REG_STREAM_WAIT, stream_wait);
    rate = real'(job.weights) / real'(mac_cycles);
    bits = real'(job.stream_bits) / real'(job.weights);
    $display("JOB %s: %0d result beats, STATUS %h, MAC_CYCLES %0d, %0.2f weights a cycle, %0.3f stream bits a weight, %0d cycles of weight back-pressure after START",
             job.name, result_index, status, mac_cycles, rate, bits, weight_waits - job_waits_start);
    $display("JOB %s: STREAM_WAIT %0d, bounds %0d to %0d", job.name, stream_wait, wait_read_low, wait_read_high);
    if (print_figures) begin
      $display("FIGURE weights_per_cycle %0.2f", rate);
      $display("FIGURE stream_bits_per_weight %0.3f", bits);
      $display("FIGURE stream_wait_cycles %0d", stream_wait);
    end
    if (goal_applies && job.goal && rate < RATE_GOAL)
      fail($sformatf("%s: %0.2f weights a cycle, below the goal of %0.1f", job.name, rate, RATE_GOAL));
  endtask

  // An error stops the job; the rest of its stream is still offered and must be discarded.
  task automatic do_finish_error_job(input job_t job);
    logic [31:0] status;
    logic [31:0] stream_wait;
    poll_end(job, cycle, status);
    if (status !== job.status)
      fail($sformatf("%s: STATUS %h at the end, expected %h", job.name, status, job.status));
    reg_read(REG_STREAM_WAIT, stream_wait);
    if (job.start_ok)
      $display("JOB %s: STREAM_WAIT %0d, bounds %0d to %0d", job.name, stream_wait, wait_read_low, wait_read_high);
    wait_stream_sent();
    drain_results();
    if (result_index != job.result_beats)
      fail($sformatf("%s: %0d result beats before the stop, expected %0d", job.name, result_index, job.result_beats));
    wait_idle(1000, $sformatf("after %s stopped", job.name));
    reg_check(REG_STREAM_WAIT, stream_wait, $sformatf("STREAM_WAIT after %s stopped", job.name));
  endtask

  task automatic do_run_job(input string name, input bit stream_first, input bit goal_applies, input bit print_figures);
    job_t job;
    read_case(name, job);
    do_configure(job);
    load_activations(job);
    expect_results(job);
    if (stream_first)
      push_stream(job);
    do_start_job(job);
    if (!stream_first)
      push_stream(job);
    if (job.status == STATUS_DONE)
      do_finish_job(job, goal_applies, print_figures);
    else
      do_finish_error_job(job);
  endtask

  task automatic do_run_error_job(input string name);
    job_t job;
    read_case(name, job);
    do_configure(job);
    if (job.start_ok)
      load_activations(job);
    expect_results(job);
    do_start_job(job);
    if (job.start_ok)
      push_stream(job);
    do_finish_error_job(job);
  endtask

  // JOB STEPS, RUN BY ONE PROCESS
  localparam int STEP_CONFIGURE    = 0;
  localparam int STEP_START        = 1;
  localparam int STEP_FINISH       = 2;
  localparam int STEP_FINISH_ERROR = 3;
  localparam int STEP_RUN          = 4;
  localparam int STEP_RUN_ERROR    = 5;

  bit    step_busy         = 1'b0;
  int    step_kind         = 0;
  job_t  step_job;
  string step_name         = "";
  bit    step_stream_first = 1'b0;
  bit    step_goal         = 1'b0;
  bit    step_figures      = 1'b0;

  initial begin : step_runner
    forever begin
      wait (step_busy);
      case (step_kind)
        STEP_CONFIGURE:    do_configure(step_job);
        STEP_START:        do_start_job(step_job);
        STEP_FINISH:       do_finish_job(step_job, step_goal, step_figures);
        STEP_FINISH_ERROR: do_finish_error_job(step_job);
        STEP_RUN:          do_run_job(step_name, step_stream_first, step_goal, step_figures);
        default:           do_run_error_job(step_name);
      endcase
      step_busy = 1'b0;
    end
  end

  task automatic run_step(input int kind);
    step_kind = kind;
    step_busy = 1'b1;
    wait (!step_busy);
  endtask

  task automatic configure(input job_t job);
    step_job = job;
    run_step(STEP_CONFIGURE);
  endtask

  task automatic start_job(input job_t job);
    step_job = job;
    run_step(STEP_START);
  endtask

  task automatic finish_job(input job_t job, input bit goal_applies, input bit print_figures);
    step_job     = job;
    step_goal    = goal_applies;
    step_figures = print_figures;
    run_step(STEP_FINISH);
  endtask

  task automatic finish_error_job(input job_t job);
    step_job = job;
    run_step(STEP_FINISH_ERROR);
  endtask

  task automatic run_job(input string name, input bit stream_first, input bit goal_applies, input bit print_figures);
    step_name         = name;
    step_stream_first = stream_first;
    step_goal         = goal_applies;
    step_figures      = print_figures;
    run_step(STEP_RUN);
  endtask

  task automatic run_error_job(input string name);
    step_name = name;
    run_step(STEP_RUN_ERROR);
  endtask

  task automatic wait_out_of_reset();
    wait_idle(200, "after reset");
  endtask

  // Reset values, read back after a core reset and at the start of some runs.
  task automatic check_reset_values(input string what);
    reg_check(REG_STATUS, '0, what);
    reg_check(REG_ROWS, '0, what);
    reg_check(REG_COLS, '0, what);
    reg_check(REG_CODE_COUNT_LO, '0, what);
    reg_check(REG_CODE_COUNT_HI, '0, what);
    reg_check(REG_CODE_SYMBOL_LO, '0, what);
    reg_check(REG_CODE_SYMBOL_HI, '0, what);
    reg_check(REG_MAC_CYCLES, '0, what);
    reg_check(REG_STREAM_WAIT, '0, what);
    reg_check(REG_CTRL, '0, what);
  endtask

  task automatic push_garbage_activations(input int unsigned count);
    for (int unsigned i = 0; i < count; i++) begin
      act_random = next_random(act_random);
      act_queue.push_back({4{act_random}});
    end
  endtask

  // TESTS
  task automatic test_single(input string name, input bit stream_first);
    check_reset_values("after power-up");
    run_job(name, stream_first, 1'b1, 1'b0);
  endtask

  // The stream starts STREAM_DELAY cycles after START has been seen. The MAC window opens with the
  // first round, so the delay costs no throughput, and STREAM_WAIT holds it and the cycles from
  // the last beat to the end of the job.
  task automatic test_workload();
    job_t job;
    read_case("workload", job);
    configure(job);
    load_activations(job);
    expect_results(job);
    start_job(job);
    $display("FIGURE busy_start_ns %0.3f", $realtime);
    repeat (STREAM_DELAY)
      @(posedge clk);
    push_stream(job);
    finish_job(job, 1'b1, 1'b1);
    $display("FIGURE busy_end_ns %0.3f", result_last_ns);
  endtask

  // The next job's stream arrives after the current job's stream has been decoded, while its
  // results are held back, and its first header beat has an offset fault. The fault belongs to
  // the next job only. The current job has more rows than the result FIFOs hold, so every
  // slice still has rows to drain.
  task automatic held_faulty_stream();
    job_t current;
    job_t next;
    int unsigned first_beat;

    read_case("k32_m1024", current);
    read_case("err_offset_early", next);
    configure(current);
    load_activations(current);
    expect_results(current);
    result_stall_percent = 100;
    start_job(current);
    push_stream(current);
    wait_stream_sent();
    repeat (1500)
      @(posedge clk);

    first_beat = weight_accepted;
    push_stream(next);
    while (weight_accepted < first_beat + 8)
      @(posedge clk);
    repeat (100)
      @(posedge clk);
    result_stall_percent = 0;
    finish_job(current, 1'b0, 1'b0);

    configure(next);
    load_activations(next);
    expect_results(next);
    start_job(next);
    finish_error_job(next);
  endtask

  task automatic test_errors();
    string names [5];
    names = '{"err_unequal", "err_offset", "err_table", "err_dims", "err_segment"};
    foreach (names[i]) begin
      run_error_job(names[i]);
      run_job("small_a", i % 2 == 1, 1'b0, 1'b0);
    end
    held_faulty_stream();
    run_job("small_a", 1'b0, 1'b0, 1'b0);
  endtask

  task automatic register_fields();
    check_reset_values("after power-up");
    reg_write(REG_ROWS, '1);
    reg_check(REG_ROWS, 32'h7ff, "ROWS keeps bits 10:0");
    reg_write(REG_COLS, '1);
    reg_check(REG_COLS, 32'h3fff, "COLS keeps bits 13:0");
    reg_write(REG_CODE_COUNT_LO, 32'ha5c3_0f96);
    reg_write(REG_CODE_COUNT_HI, 32'h5a3c_f069);
    reg_write(REG_CODE_SYMBOL_LO, 32'h0f1e_2d3c);
    reg_write(REG_CODE_SYMBOL_HI, 32'hf0e1_d2c3);
    reg_check(REG_CODE_COUNT_LO, 32'ha5c3_0f96, "CODE_COUNT_LO");
    reg_check(REG_CODE_COUNT_HI, 32'h5a3c_f069, "CODE_COUNT_HI");
    reg_check(REG_CODE_SYMBOL_LO, 32'h0f1e_2d3c, "CODE_SYMBOL_LO");
    reg_check(REG_CODE_SYMBOL_HI, 32'hf0e1_d2c3, "CODE_SYMBOL_HI");
    reg_write(REG_STATUS, '1);
    reg_write(REG_MAC_CYCLES, '1);
    reg_write(REG_STREAM_WAIT, '1);
    reg_write(REG_CTRL, '0);

    // unlisted numbers, some of which alias listed ones in their low bits
    reg_write(8'h0a, '1);
    reg_write(8'h12, 32'h0000_0155);
    reg_write(8'h83, 32'h0000_0aaa);
    reg_write(8'h89, '1);
    reg_write(8'h80, CTRL_START);
    reg_write(8'hff, '1);
    reg_check(8'h0a, '0, "unlisted register");
    reg_check(8'h82, '0, "unlisted register");
    reg_check(8'h89, '0, "unlisted register");
    reg_check(8'hff, '0, "unlisted register");
    reg_check(REG_ROWS, 32'h7ff, "ROWS after writes to unlisted numbers");
    reg_check(REG_COLS, 32'h3fff, "COLS after writes to unlisted numbers");
    reg_check(REG_STATUS, '0, "STATUS after writes to read-only and unlisted numbers");
    reg_check(REG_MAC_CYCLES, '0, "MAC_CYCLES after a write");
    reg_check(REG_STREAM_WAIT, '0, "STREAM_WAIT after a write");
    reg_check(REG_CTRL, '0, "CTRL reads zero");
  endtask

  task automatic test_stalls();
    weight_gap_percent   = 30;
    act_gap_percent      = 30;
    result_stall_percent = 40;
    reg_stalls           = 1'b1;
    input_noise          = 1'b1;
    register_fields();
    run_job("small_a", 1'b0, 1'b0, 1'b0);
    run_job("small_b", 1'b1, 1'b0, 1'b0);
    run_job("long_codes", 1'b0, 1'b0, 1'b0);
    run_job("header_first", 1'b1, 1'b0, 1'b0);
    run_job("fp_specials", 1'b0, 1'b0, 1'b0);
    result_stall_percent = 75;
    run_job("k32_m1024", 1'b0, 1'b0, 1'b0);
  endtask

  task automatic test_idle();
    job_t        first;
    job_t        second;
    logic [31:0] status;
    logic [31:0] mac_cycles;

    check_reset_values("after power-up");
    read_case("small_a", first);
    read_case("small_b", second);

    // job with no stream
    configure(first);
    load_activations(first);
    expect_results(first);
    start_job(first);
    reg_check(REG_MAC_CYCLES, '0, "MAC_CYCLES after START");
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    repeat (400)
      @(posedge clk);
    if (result_index != 0)
      fail("result beats appeared before any weight beat");
    reg_write(REG_CTRL, CTRL_START);
    reg_check(REG_STATUS, STATUS_BUSY, "START while BUSY");
    $display("FIGURE idle_end_ns %0.3f", $realtime);

    // back-to-back, the second stream and activations offered while the first job runs
    push_stream(first);
    push_stream(second);
    configure(second);
    reg_check(REG_ROWS, second.rows, "ROWS written while BUSY");
    push_activations(second);
    finish_job(first, 1'b0, 1'b0);
    wait_activations();
    expect_results(second);
    start_job(second);
    finish_job(second, 1'b0, 1'b0);
    reg_read(REG_MAC_CYCLES, mac_cycles);
    reg_write(REG_CTRL, CTRL_ABORT);
    reg_check(REG_STATUS, STATUS_DONE, "ABORT while not BUSY");
    reg_check(REG_MAC_CYCLES, mac_cycles, "MAC_CYCLES after the job");
    wait_idle(500, "after back-to-back jobs");

    // abort with half the stream sent, then the rest of the old stream
    configure(first);
    load_activations(first);
    expect_results(first);
    start_job(first);
    weight_limit = weight_accepted + first.beats / 2;
    push_stream(first);
    while (weight_accepted < weight_limit)
      @(posedge clk);
    repeat (40)
      @(posedge clk);
    job_window = 1'b0;
    reg_write(REG_CTRL, CTRL_ABORT);
    poll_end(first, cycle, status);
    if (status !== STATUS_ABORTED)
      fail($sformatf("ABORT: STATUS %h, expected %h", status, STATUS_ABORTED));
    drain_results();
    weight_limit = '1;
    wait_stream_sent();
    wait_idle(500, "after ABORT");

    // ABORT and START in one write restart the job on the same data, and the rest of the old
    // stream is discarded until the new stream's marked beat
    configure(first);
    load_activations(first);
    expect_results(first);
    start_job(first);
    weight_limit = weight_accepted + first.beats / 2;
    push_stream(first);
    while (weight_accepted < weight_limit)
      @(posedge clk);
    repeat (40)
      @(posedge clk);
    job_window = 1'b0;
    reg_write(REG_CTRL, CTRL_START | CTRL_ABORT);
    reg_check(REG_STATUS, STATUS_BUSY, "ABORT and START in one write");
    if (!result_last_seen)
      job_window = 1'b1;
    weight_limit = '1;
    push_stream(first);
    finish_job(first, 1'b0, 1'b0);

    // an accepted START returns the load pointer to 0
    push_garbage_activations(3);
    wait_activations();
    configure(second);
    reg_write(REG_CTRL, CTRL_START);
    reg_check(REG_STATUS, STATUS_BUSY, "START with no stream");
    reg_write(REG_CTRL, CTRL_ABORT);
    reg_check(REG_STATUS, STATUS_ABORTED, "ABORT of a job with no stream");
    load_activations(second);
    expect_results(second);
    push_stream(second);
    start_job(second);
    finish_job(second, 1'b0, 1'b0);
    wait_idle(500, "at the end");
  endtask

  task automatic test_core_reset();
    job_t        traffic;
    logic [31:0] value;

    check_reset_values("after power-up");
    read_case("k32_m1024", traffic);

    // reset in mid-traffic with a register read waiting on it
    configure(traffic);
    load_activations(traffic);
    expect_results(traffic);
    start_job(traffic);
    push_stream(traffic);
    while (result_index < 8)
      @(posedge clk);
    if (weight_queue.size() < 16)
      fail("core reset: the stream ended before the reset point");
    #(clk_period * 0.37);
    rst_n      = 1'b0;
    job_window = 1'b0;
    fork
      begin
        #(reg_period * 1.5);
        reg_read(REG_ROWS, value);
        if (value !== '0)
          fail($sformatf("core reset: ROWS read during the reset returned %h, expected 0", value));
      end
      begin
        repeat (40)
          @(posedge clk);
        #(clk_period * 0.21);
        rst_n = 1'b1;
      end
    join
    drain_results();
    check_reset_values("after core reset");

    // stale beats of the old stream come before the next job's marked beat
    run_job("small_a", 1'b1, 1'b0, 1'b0);

    // quiet reset with the load pointer moved, then an access in its first cycle
    push_garbage_activations(3);
    wait_activations();
    repeat (10)
      @(posedge clk);
    #(clk_period * 0.63);
    rst_n = 1'b0;
    repeat (20)
      @(posedge clk);
    #(clk_period * 0.45);
    rst_n = 1'b1;
    reg_check(REG_STATUS, '0, "first access after core reset");
    reg_check(REG_ROWS, '0, "ROWS after core reset");
    wait_out_of_reset();
    run_job("small_b", 1'b0, 1'b0, 1'b0);
  endtask

  task automatic test_reg_reset();
    job_t        traffic;
    logic [31:0] value;
    logic [31:0] unused;
    logic [31:0] new_rows;
    bit          completed;

    read_case("k32_m1024", traffic);
    new_rows = (traffic.rows == 64) ? 32'd128 : 32'd64;
    configure(traffic);
    load_activations(traffic);
    expect_results(traffic);
    start_job(traffic);
    push_stream(traffic);
    while (result_index < 2)
      @(posedge clk);

    // reset during a write
    fork
      reg_access(1'b1, REG_ROWS, new_rows, unused, completed);
      begin
        @(posedge reg_clk);
        #(reg_period * 0.55);
        reg_rst_n = 1'b0;
      end
    join
    if (completed)
      fail("register reset: the interrupted write completed");
    repeat (6)
      @(posedge reg_clk);
    #(reg_period * 0.3);
    reg_rst_n = 1'b1;
    reg_read(REG_STATUS, value);
    if (value !== STATUS_BUSY && value !== STATUS_DONE)
      fail($sformatf("first access after register reset: STATUS %h", value));
    reg_read(REG_ROWS, value);
    if (value !== traffic.rows && value !== new_rows)
      fail($sformatf("register reset: ROWS %h after an interrupted write of %h", value, new_rows));

    // reset during a read
    fork
      reg_access(1'b0, REG_STATUS, '0, unused, completed);
      begin
        @(posedge reg_clk);
        @(posedge reg_clk);
        #(reg_period * 0.2);
        reg_rst_n = 1'b0;
      end
    join
    repeat (4)
      @(posedge reg_clk);
    #(reg_period * 0.7);
    reg_rst_n = 1'b1;
    reg_read(REG_COLS, value);
    if (value !== traffic.cols)
      fail($sformatf("first access after register reset: COLS %h, expected %h", value, traffic.cols));

    finish_job(traffic, 1'b0, 1'b0);
    run_job("small_a", 1'b0, 1'b0, 1'b0);
  endtask

  // STREAM_WAIT
  // A stream sent before START keeps a beat offered through the START handshake, so with pauses
  // placed after START the count is known exactly.
  task automatic start_paused(input job_t job, input int unsigned pauses);
    int unsigned first;
    load_activations(job);
    expect_results(job);
    push_stream(job);
    start_job(job);
    first = weight_accepted;
    weight_pause = PAUSE_CYCLES;
    for (int unsigned i = 1; i <= pauses; i++)
      weight_pause_at.push_back(first + 24 * i);
  endtask

  task automatic expect_exact_wait(input string what);
    if (wait_read_low != wait_read_high)
      fail($sformatf("%s: STREAM_WAIT should be known exactly, bounds %0d to %0d", what, wait_read_low, wait_read_high));
  endtask

  // The last result beat is held, and released a chosen number of clk edges after reg_req rises for
  // a STREAM_WAIT read. The core carries out the request about 10 clk edges after it rises, so
  // over the jobs the read lands from after the job's last cycle to before it.
  task automatic end_read_sweep(input job_t job);
    logic [31:0] value;
    for (int offset = END_FIRST; offset <= END_LAST; offset++) begin
      load_activations(job);
      expect_results(job);
      result_held = job.result_beats - 1;
      result_hold = 1'b1;
      push_stream(job);
      start_job(job);
      while (result_index != job.result_beats - 1 || r_tvalid !== 1'b1)
        @(posedge clk);
      fork
        reg_read(REG_STREAM_WAIT, value);
        begin
          @(posedge reg_req);
          repeat (offset)
            @(posedge clk);
          result_hold = 1'b0;
        end
      join
      finish_job(job, 1'b0, 1'b0);
      expect_exact_wait($sformatf("%s, last beat %0d edges after the read", job.name, offset));
    end
  endtask

  task automatic test_stream_wait();
    job_t        short_job;
    job_t        traffic;
    logic [31:0] value;
    logic [31:0] kept;
    logic [31:0] unused;
    bit          completed;

    reg_check(REG_STREAM_WAIT, '0, "first access after power-up");
    check_reset_values("after power-up");
    read_case("small_a", short_job);
    read_case("k32_m1024", traffic);

    // pauses after START, and the reads around the end of a job
    configure(short_job);
    end_read_sweep(short_job);
    configure(traffic);
    start_paused(traffic, 3);
    finish_job(traffic, 1'b0, 1'b0);
    expect_exact_wait("paused stream");
    reg_read(REG_STREAM_WAIT, kept);
    if (kept < 3 * PAUSE_CYCLES)
      fail($sformatf("paused stream: STREAM_WAIT %0d is below the %0d cycles of its pauses", kept, 3 * PAUSE_CYCLES));

    // a rejected START, ABORT while not BUSY and a write leave it unchanged
    run_error_job("err_dims");
    reg_check(REG_STREAM_WAIT, kept, "STREAM_WAIT after a rejected START");
    reg_write(REG_CTRL, CTRL_ABORT);
    reg_write(REG_STREAM_WAIT, 32'h1234_5678);
    reg_check(REG_STREAM_WAIT, kept, "STREAM_WAIT after ABORT while not BUSY and a write");

    // ABORT with a beat offered all through, after two pauses: the count is the pauses alone.
    // Before it, START while BUSY with a configuration that it would reject changes nothing.
    configure(traffic);
    start_paused(traffic, 2);
    while (weight_pause_at.size() != 0 || weight_paused != 0)
      @(posedge clk);
    reg_write(REG_ROWS, 32'd96);
    reg_write(REG_CTRL, CTRL_START);
    reg_check(REG_STATUS, STATUS_BUSY, "START while BUSY, with M of 96");
    reg_write(REG_STREAM_WAIT, '0);
    job_window = 1'b0;
    reg_write(REG_CTRL, CTRL_ABORT);
    reg_check(REG_STATUS, STATUS_ABORTED, "ABORT with the stream running");
    reg_check(REG_STREAM_WAIT, 2 * PAUSE_CYCLES, "STREAM_WAIT after ABORT");
    drain_results();
    wait_stream_sent();
    wait_idle(500, "after ABORT");
    reg_check(REG_STREAM_WAIT, 2 * PAUSE_CYCLES, "STREAM_WAIT held after ABORT");

    // an error
    run_error_job("err_offset");
    run_job("small_a", 1'b1, 1'b0, 1'b0);
    expect_exact_wait("small_a after an error");

    // register reset alone in mid-job, during a STREAM_WAIT read, then a read in its first cycle
    configure(traffic);
    start_paused(traffic, 2);
    while (result_index < 4)
      @(posedge clk);
    fork
      reg_access(1'b0, REG_STREAM_WAIT, '0, unused, completed);
      begin
        @(posedge reg_clk);
        @(posedge reg_clk);
        #(reg_period * 0.4);
        reg_rst_n = 1'b0;
      end
    join
    repeat (5)
      @(posedge reg_clk);
    #(reg_period * 0.6);
    reg_rst_n = 1'b1;
    reg_read(REG_STREAM_WAIT, value);
    finish_job(traffic, 1'b0, 1'b0);
    expect_exact_wait("register reset in mid-job");

    // core reset alone in mid-job, with a STREAM_WAIT read arriving during it, then a read in its
    // first cycle
    configure(traffic);
    load_activations(traffic);
    expect_results(traffic);
    start_job(traffic);
    push_stream(traffic);
    while (result_index < 8)
      @(posedge clk);
    reg_read(REG_STREAM_WAIT, value);
    if (value == 0)
      fail("core reset: no cycle counted before the reset");
    #(clk_period * 0.29);
    rst_n      = 1'b0;
    job_window = 1'b0;
    fork
      begin
        #(reg_period * 1.3);
        reg_check(REG_STREAM_WAIT, '0, "STREAM_WAIT read during the core reset");
      end
      begin
        repeat (30)
          @(posedge clk);
        #(clk_period * 0.33);
        rst_n = 1'b1;
      end
    join
    reg_check(REG_STREAM_WAIT, '0, "first access after the core reset");
    drain_results();
    check_reset_values("after core reset");
    run_job("small_a", 1'b1, 1'b0, 1'b0);
    expect_exact_wait("small_a after the core reset");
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
    if (!$value$plusargs("seed=%d", seed))
      seed = text_hash(test_name);
    weight_random = next_random(seed ^ 32'h9e3779b9);
    act_random    = next_random(seed ^ 32'h7f4a7c15);
    result_random = next_random(seed ^ 32'h94d049bb);
    reg_random    = next_random(seed ^ 32'hbf58476d);
    reg_phase     = 0.1 + real'(text_hash({test_name, "phase"}) % 4800) / 1000.0;
    $display("test %s, seed %0d, clk %0.3f ns, reg_clk %0.3f ns from %0.3f ns", test_name, seed, clk_period, reg_period, reg_phase);

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(reg_phase);
        forever #(reg_period / 2.0) reg_clk = ~reg_clk;
      end
    join_none

    // power-up: both resets from time 0, released apart
    repeat (6)
      @(posedge reg_clk);
    #(reg_period * 0.27);
    reg_rst_n = 1'b1;
    repeat (5)
      @(posedge clk);
    #(clk_period * 0.41);
    rst_n = 1'b1;
    wait_out_of_reset();

    case (test_name)
      "workload":   test_workload();
      "k32_m1024":  test_single("k32_m1024", 1'b1);
      "m64_k8192":  test_single("m64_k8192", 1'b0);
      "segments": begin
        run_job("one_round", 1'b0, 1'b1, 1'b0);
        run_job("full_segment", 1'b1, 1'b1, 1'b0);
        run_job("header_first", 1'b0, 1'b1, 1'b0);
        run_job("slice_serial", 1'b1, 1'b1, 1'b0);
      end
      "codes": begin
        run_job("long_codes", 1'b1, 1'b1, 1'b0);
        run_job("one_length", 1'b0, 1'b1, 1'b0);
        run_job("fp_specials", 1'b1, 1'b1, 1'b0);
      end
      "uneven":     test_single("uneven_set", 1'b0);
      "errors":     test_errors();
      "stalls":     test_stalls();
      "core_reset": test_core_reset();
      "reg_reset":  test_reg_reset();
      "idle":       test_idle();
      "stream_wait": test_stream_wait();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    if (weight_queue.size() != 0 || w_tvalid === 1'b1)
      fail($sformatf("%0d weight beats were never taken", weight_queue.size()));
    if (act_queue.size() != 0 || a_valid === 1'b1)
      fail($sformatf("%0d activation words were never taken", act_queue.size()));
    if (expected_data.size() != 0)
      fail($sformatf("%0d result beats of %s never came", expected_data.size(), result_case));
    repeat (20)
      @(posedge clk);
    end_run();
  end

endmodule
