// Unit testbench of job control with the register file: START, ABORT, errors, DONE and MAC_CYCLES.
module job_ctrl_tb;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  localparam logic [7:0] CTRL           = 8'd0;
  localparam logic [7:0] STATUS         = 8'd1;
  localparam logic [7:0] ROWS           = 8'd2;
  localparam logic [7:0] COLS           = 8'd3;
  localparam logic [7:0] CODE_COUNT_LO  = 8'd4;
  localparam logic [7:0] CODE_COUNT_HI  = 8'd5;
  localparam logic [7:0] CODE_SYMBOL_LO = 8'd6;
  localparam logic [7:0] CODE_SYMBOL_HI = 8'd7;
  localparam logic [7:0] MAC_CYCLES     = 8'd8;

  localparam logic [31:0] START       = 32'd1;
  localparam logic [31:0] ABORT       = 32'd2;
  localparam logic [31:0] BUSY        = 32'h001;
  localparam logic [31:0] DONE        = 32'h002;
  localparam logic [31:0] ERROR       = 32'h004;
  localparam logic [31:0] ABORTED     = 32'h008;

  logic        rst_n;
  logic        access;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        ctrl_start;
  logic        ctrl_abort;
  logic [10:0] rows;
  logic [13:0] cols;
  logic [63:0] code_count;
  logic [63:0] code_symbol;
  logic        status_start;
  logic        status_reject;
  logic        status_done;
  logic        status_abort;
  logic        status_error;
  logic [2:0]  status_cause;
  logic        mac_update;
  logic [31:0] mac_value;
  logic        busy;
  logic        busy_next;
  logic        start_pulse;
  logic        stop;
  logic        abort_pulse;
  logic [8:0]  job_rows;
  logic [8:0]  job_groups;
  logic [63:0] job_code_count;
  logic [63:0] job_code_symbol;
  logic [3:0]  slice_mac;
  logic [3:0]  slice_done;
  logic [3:0]  slice_error;
  logic [11:0] slice_cause;
  logic        stream_error;
  logic [2:0]  stream_cause;
  logic        drain_last;
  logic        stream_empty;
  logic        tile_idle;
  logic        drain_empty;
  logic        idle;

  reg_file u_reg_file (
    .clk           (clk),
    .rst_n         (rst_n),
    .access        (access),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata),
    .ctrl_start    (ctrl_start),
    .ctrl_abort    (ctrl_abort),
    .rows          (rows),
    .cols          (cols),
    .code_count    (code_count),
    .code_symbol   (code_symbol),
    .status_start  (status_start),
    .status_reject (status_reject),
    .status_done   (status_done),
    .status_abort  (status_abort),
    .status_error  (status_error),
    .status_cause  (status_cause),
    .mac_update    (mac_update),
    .mac_value     (mac_value)
  );

  job_ctrl u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ctrl_start      (ctrl_start),
    .ctrl_abort      (ctrl_abort),
    .rows            (rows),
    .cols            (cols),
    .code_count      (code_count),
    .code_symbol     (code_symbol),
    .status_start    (status_start),
    .status_reject   (status_reject),
    .status_done     (status_done),
    .status_abort    (status_abort),
    .status_error    (status_error),
    .status_cause    (status_cause),
    .mac_update      (mac_update),
    .mac_value       (mac_value),
    .busy            (busy),
    .busy_next       (busy_next),
    .start_pulse     (start_pulse),
    .stop            (stop),
    .abort_pulse     (abort_pulse),
    .job_rows        (job_rows),
    .job_groups      (job_groups),
    .job_code_count  (job_code_count),
    .job_code_symbol (job_code_symbol),
    .slice_mac       (slice_mac),
    .slice_done      (slice_done),
    .slice_error     (slice_error),
    .slice_cause     (slice_cause),
    .stream_error    (stream_error),
    .stream_cause    (stream_cause),
    .drain_last      (drain_last),
    .stream_empty    (stream_empty),
    .tile_idle       (tile_idle),
    .drain_empty     (drain_empty),
    .idle            (idle)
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

  // PULSE COUNTERS
  int starts;
  int aborts;

  always @(posedge clk) begin
    if (rst_n) begin
      starts += start_pulse;
      aborts += abort_pulse;
      check(!(start_pulse && abort_pulse), "start and abort pulses together");
    end
  end

  // REGISTER ACCESS
  // Accesses are spaced as the register port spaces them, many cycles apart.
  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    @(negedge clk);
    access       = 1'b1;
    access_write = 1'b1;
    access_addr  = address;
    access_wdata = value;
    @(negedge clk);
    access       = 1'b0;
    access_write = 1'b0;
    repeat (12) @(negedge clk);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    @(negedge clk);
    access       = 1'b1;
    access_write = 1'b0;
    access_addr  = address;
    @(posedge clk);
    value = access_rdata;
    @(negedge clk);
    access = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(STATUS, value);
    check(value == expected, $sformatf("%s: STATUS %h, expected %h", what, value, expected));
  endtask

  function automatic logic [31:0] caused(input int cause);
    return 32'(cause) << 8;
  endfunction

  task automatic write_table(input logic [63:0] counts);
    write_register(CODE_COUNT_LO, counts[31:0]);
    write_register(CODE_COUNT_HI, counts[63:32]);
  endtask

  localparam logic [63:0] FLAT_TABLE       = 64'h0000_0000_1000_0000;  // 16 codes of length 4
  localparam logic [63:0] SKEWED_TABLE     = 64'h0802_0102_0001_0101;  // 1,1,1,0,2,1,2,8 by length
  localparam logic [63:0] SHORT_TABLE      = 64'h0000_0000_0F00_0000;  // 15 codes, incomplete
  localparam logic [63:0] WRAPPING_TABLE   = 64'h0000_0000_1000_0100;  // 17 codes, oversubscribed
  localparam logic [63:0] HEAVY_TABLE      = 64'h0000_0000_0000_1000;  // 16 codes of length 1

  task automatic start_job(input int m, input int k);
    write_register(ROWS, 32'(m));
    write_register(COLS, 32'(k));
    write_register(CTRL, START);
  endtask

  task automatic finish_job();
    @(negedge clk);
    slice_done = 4'b1111;
    @(negedge clk);
    slice_done = 4'b0000;
    repeat (5) @(negedge clk);
    check(busy, "busy until the last result beat");
    drain_last = 1'b1;
    @(negedge clk);
    drain_last = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  logic [31:0] value;
  int          first_mac;
  int          last_mac;
  int          starts_before;
  int          aborts_before;

  initial begin
    rst_n        = 1'b0;
    access       = 1'b0;
    access_write = 1'b0;
    access_addr  = '0;
    access_wdata = '0;
    slice_mac    = '0;
    slice_done   = '0;
    slice_error  = '0;
    slice_cause  = '0;
    stream_error = 1'b0;
    stream_cause = '0;
    drain_last   = 1'b0;
    stream_empty = 1'b1;
    tile_idle    = 1'b1;
    drain_empty  = 1'b1;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // RESET VALUES
    expect_status(32'd0, "after reset");
    read_register(MAC_CYCLES, value);
    check(value == 32'd0, "MAC_CYCLES after reset");
    check(idle && !busy, "idle after reset");

    // CONFIGURATION READ BACK
    write_register(CODE_SYMBOL_LO, 32'h7654_3210);
    write_register(CODE_SYMBOL_HI, 32'hfedc_ba98);
    write_table(FLAT_TABLE);
    read_register(CODE_COUNT_LO, value);
    check(value == FLAT_TABLE[31:0], "CODE_COUNT_LO read back");
    write_register(ROWS, 32'hffff_f840);
    read_register(ROWS, value);
    check(value == 32'h0000_0040, "ROWS keeps bits 10:0");
    read_register(8'd77, value);
    check(value == 32'd0, "unlisted register reads zero");

    // START ACCEPTED
    starts_before = starts;
    start_job(1024, 8192);
    expect_status(BUSY, "after START");
    check(starts == starts_before + 1, "one start pulse");
    check(job_rows == 9'd256 && job_groups == 9'd256, "job dimensions M/4 and K/32");
    check(job_code_count == FLAT_TABLE && job_code_symbol == 64'hfedc_ba98_7654_3210, "job code table");
    check(!idle, "not idle while busy");

    // WRITES WHILE BUSY AFFECT THE NEXT START ONLY
    write_register(ROWS, 32'd128);
    check(job_rows == 9'd256, "job copy kept while busy");

    // START WHILE BUSY IS IGNORED
    starts_before = starts;
    write_register(CTRL, START);
    expect_status(BUSY, "START while busy");
    check(starts == starts_before, "no start pulse while busy");

    // MAC CYCLES
    // The span runs from the first cycle with any slice multiplying to the
    // last, inclusive, with gaps inside it.
    @(negedge clk);
    slice_mac = 4'b0100;
    first_mac = 0;
    @(negedge clk);
    slice_mac = 4'b0000;
    repeat (9) @(negedge clk);
    slice_mac = 4'b1111;
    repeat (20) @(negedge clk);
    slice_mac = 4'b0001;
    @(negedge clk);
    slice_mac = 4'b0000;
    last_mac = 1 + 9 + 20;
    repeat (6) @(negedge clk);
    read_register(MAC_CYCLES, value);
    check(value == 32'(last_mac - first_mac + 1), $sformatf("MAC_CYCLES %0d, expected %0d", value, last_mac - first_mac + 1));

    // DONE ONLY AFTER THE LAST RESULT BEAT
    @(negedge clk);
    slice_done = 4'b0101;
    @(negedge clk);
    slice_done = 4'b0000;
    repeat (3) @(negedge clk);
    slice_done = 4'b1010;
    @(negedge clk);
    slice_done = 4'b0000;
    repeat (4) @(negedge clk);
    expect_status(BUSY, "every slice done, last beat not yet accepted");
    drain_last = 1'b1;
    @(negedge clk);
    drain_last = 1'b0;
    repeat (3) @(negedge clk);
    expect_status(DONE, "after the last result beat");
    read_register(MAC_CYCLES, value);
    check(value == 32'(last_mac - first_mac + 1), "MAC_CYCLES kept after the job");
    check(idle, "idle after the job");

    // MAC OUTSIDE A JOB IS NOT COUNTED
    @(negedge clk);
    slice_mac = 4'b1000;
    repeat (3) @(negedge clk);
    slice_mac = 4'b0000;
    read_register(MAC_CYCLES, value);
    check(value == 32'(last_mac - first_mac + 1), "MAC_CYCLES unchanged outside a job");

    // IDLE FOLLOWS THE UNITS
    stream_empty = 1'b0;
    repeat (3) @(negedge clk);
    check(!idle, "not idle with a beat held");
    stream_empty = 1'b1;
    tile_idle    = 1'b0;
    repeat (3) @(negedge clk);
    check(!idle, "not idle while a tile is sent");
    tile_idle   = 1'b1;
    drain_empty = 1'b0;
    repeat (3) @(negedge clk);
    check(!idle, "not idle with results held");
    drain_empty = 1'b1;
    repeat (3) @(negedge clk);
    check(idle, "idle again");

    // START REJECTED FOR THE TABLE
    // A rejected START clears DONE, sets ERROR and leaves BUSY low.
    starts_before = starts;
    write_table(SHORT_TABLE);
    start_job(64, 32);
    expect_status(ERROR | caused(1), "incomplete table");
    check(starts == starts_before, "no start pulse on a rejected START");

    // THE FIRST CAUSE STAYS UNTIL AN ACCEPTED START
    write_table(FLAT_TABLE);
    start_job(64, 48);
    expect_status(ERROR | caused(1), "second rejection keeps CAUSE 1");

    // START REJECTED FOR THE DIMENSIONS
    start_job(64, 32);
    expect_status(BUSY, "accepted START clears ERROR and CAUSE");
    finish_job();
    expect_status(DONE, "second job done");
    read_register(MAC_CYCLES, value);
    check(value == 32'd0, "MAC_CYCLES cleared by an accepted START");
    @(negedge clk);
    slice_mac = 4'b0010;
    start_job(96, 32);
    slice_mac = 4'b0000;
    expect_status(ERROR | caused(2), "M not a multiple of 64");
    read_register(MAC_CYCLES, value);
    check(value == 32'd0, "a rejected START starts no count");
    start_job(1088, 32);
    expect_status(ERROR | caused(2), "M above 1,024");
    start_job(64, 16);
    expect_status(ERROR | caused(2), "K not a multiple of 32");
    start_job(0, 32);
    expect_status(ERROR | caused(2), "M of zero");
    start_job(64, 8224);
    expect_status(ERROR | caused(2), "K above 8,192");
    start_job(64, 0);
    expect_status(ERROR | caused(2), "K of zero");
    start_job(64, 8192);
    expect_status(BUSY, "largest K accepted");
    finish_job();

    // BOTH BAD: CAUSE 1 WINS
    write_table(WRAPPING_TABLE);
    start_job(100, 40);
    expect_status(ERROR | caused(1), "table and dimensions both bad");
    write_table(HEAVY_TABLE);
    start_job(64, 32);
    expect_status(ERROR | caused(1), "oversubscribed table");
    write_table(SKEWED_TABLE);
    start_job(64, 32);
    expect_status(BUSY, "complete table of mixed lengths accepted");
    finish_job();
    expect_status(DONE, "mixed table job done");

    // ABORT WHILE BUSY
    write_table(FLAT_TABLE);
    start_job(128, 64);
    expect_status(BUSY, "job for the abort");
    aborts_before = aborts;
    write_register(CTRL, ABORT);
    expect_status(ABORTED, "after ABORT");
    check(aborts == aborts_before + 1, "one abort pulse");
    check(idle, "idle after the abort");

    // ABORT WHILE NOT BUSY IS IGNORED
    aborts_before = aborts;
    write_register(CTRL, ABORT);
    expect_status(ABORTED, "ABORT while not busy");
    check(aborts == aborts_before, "no abort pulse while not busy");

    // START AND ABORT IN ONE WRITE
    start_job(128, 64);
    aborts_before = aborts;
    starts_before = starts;
    write_register(CTRL, START | ABORT);
    expect_status(BUSY, "START and ABORT: the abort, then the new job");
    check(aborts == aborts_before + 1 && starts == starts_before + 1, "abort pulse, then start pulse");

    // SLICE ERROR
    @(negedge clk);
    slice_error = 4'b0100;
    slice_cause = 12'(3'd4) << 6;
    @(negedge clk);
    slice_error = '0;
    slice_cause = '0;
    repeat (3) @(negedge clk);
    expect_status(ERROR | caused(4), "slice error");

    // SLICE ERROR OUTSIDE A JOB IS IGNORED
    @(negedge clk);
    slice_error = 4'b0001;
    slice_cause = 12'd5;
    @(negedge clk);
    slice_error = '0;
    slice_cause = '0;
    expect_status(ERROR | caused(4), "slice error outside a job");

    // ERRORS IN ONE CYCLE KEEP THE LOWEST CAUSE
    start_job(128, 64);
    @(negedge clk);
    slice_error  = 4'b0011;
    slice_cause  = {3'd0, 3'd0, 3'd4, 3'd5};
    stream_error = 1'b1;
    stream_cause = 3'd5;
    @(negedge clk);
    slice_error = '0;
    slice_cause = '0;
    repeat (3) @(negedge clk);
    expect_status(ERROR | caused(4), "slice causes 5 and 4 in one cycle");
    stream_error = 1'b0;

    start_job(128, 64);
    @(negedge clk);
    slice_error  = 4'b1000;
    slice_cause  = {3'd4, 3'd0, 3'd0, 3'd0};
    stream_error = 1'b1;
    stream_cause = 3'd3;
    @(negedge clk);
    slice_error = '0;
    slice_cause = '0;
    repeat (3) @(negedge clk);
    expect_status(ERROR | caused(3), "stream cause 3 and slice cause 4 in one cycle");
    stream_error = 1'b0;

    // STREAM ERROR
    start_job(128, 64);
    @(negedge clk);
    stream_error = 1'b1;
    stream_cause = 3'd5;
    repeat (3) @(negedge clk);
    expect_status(ERROR | caused(5), "stream error");
    stream_error = 1'b0;

    // STREAM ERROR HELD BEFORE START
    // The distributor holds an error found between jobs, and it stops the next
    // job right after its START.
    stream_error = 1'b1;
    stream_cause = 3'd3;
    repeat (4) @(negedge clk);
    expect_status(ERROR | caused(5), "stream error between jobs changes nothing");
    aborts_before = aborts;
    start_job(128, 64);
    expect_status(ERROR | caused(3), "held stream error stops the job after START");
    check(aborts == aborts_before + 1, "the held error flushes the units");
    stream_error = 1'b0;

    // DONE AFTER ERRORS
    start_job(64, 32);
    finish_job();
    expect_status(DONE, "clean job after errors");

    $display("job_ctrl_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
      $fatal(1, "job_ctrl_tb failed");
    $finish;
  end

  initial begin
    #2_000_000;
    $fatal(1, "job_ctrl_tb timed out");
  end

endmodule
