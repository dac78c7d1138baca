// Unit testbench of STREAM_WAIT in the register file at its stop of 0xFFFF_FFFF.
`timescale 1ns/1ps
module stream_wait_tb;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  localparam logic [7:0]  STATUS      = 8'd1;
  localparam logic [7:0]  STREAM_WAIT = 8'd9;
  localparam logic [31:0] LIMIT       = 32'hFFFF_FFFF;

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
  logic        stream_valid;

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
    .mac_value     (mac_value),
    .stream_valid  (stream_valid)
  );

  string end_kind = "done";
  int    failures = 0;
  int    checks   = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, what);
    end
  endtask

  // REGISTER ACCESS
  // One cycle of access, as the register port gives it.
  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    @(negedge clk);
    access       = 1'b1;
    access_write = 1'b0;
    access_addr  = address;
    @(posedge clk);
    value = access_rdata;
    @(negedge clk);
    access = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    @(negedge clk);
    access       = 1'b1;
    access_write = 1'b1;
    access_addr  = address;
    access_wdata = value;
    @(negedge clk);
    access       = 1'b0;
    access_write = 1'b0;
  endtask

  task automatic expect_wait(input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(STREAM_WAIT, value);
    check(value === expected, $sformatf("%s: STREAM_WAIT %h, expected %h", what, value, expected));
  endtask

  // Reads in every other cycle while cycles are counted.
  task automatic expect_stop(input int reads, input string what);
    for (int i = 0; i < reads; i++)
      expect_wait(LIMIT, what);
  endtask

  logic [31:0] value;
  logic [31:0] previous;

  // The run starts from every flop at 1 and no reset (+verilator+rand+reset+1), which puts the
  // count at its stop inside a running job. A count of 2^32 cycles would take half an hour.
  initial begin
    void'($value$plusargs("end=%s", end_kind));
    rst_n         = 1'b1;
    access        = 1'b0;
    access_write  = 1'b0;
    access_addr   = '0;
    access_wdata  = '0;
    status_start  = 1'b0;
    status_reject = 1'b0;
    status_done   = 1'b0;
    status_abort  = 1'b0;
    status_error  = 1'b0;
    status_cause  = '0;
    mac_update    = 1'b0;
    mac_value     = '0;
    stream_valid  = 1'b0;
    repeat (2) @(negedge clk);

    read_register(STREAM_WAIT, value);
    read_register(STATUS, previous);
    if (value !== LIMIT || previous[0] !== 1'b1) begin
      $display("BENCH FAIL: the run needs every flop at 1 from the start; STREAM_WAIT %h, STATUS %h", value, previous);
      $fatal(1, "BENCH FAIL");
    end

    // STOP WHILE COUNTING
    expect_stop(20, "counted cycles at the stop");
    stream_valid = 1'b1;
    expect_stop(4, "offered beats at the stop");
    stream_valid = 1'b0;
    expect_stop(4, "counted cycles at the stop again");

    // HELD AFTER THE JOB, WHICHEVER WAY IT ENDS
    @(negedge clk);
    case (end_kind)
      "abort": status_abort = 1'b1;
      "error": begin
        status_error = 1'b1;
        status_cause = 3'd5;
      end
      default: status_done = 1'b1;
    endcase
    @(negedge clk);
    status_done  = 1'b0;
    status_abort = 1'b0;
    status_error = 1'b0;
    read_register(STATUS, previous);
    check(previous[0] === 1'b0, $sformatf("STATUS %h after the job ended by %s, expected BUSY 0", previous, end_kind));
    expect_stop(8, $sformatf("after the job ended by %s", end_kind));

    // A REJECTED START AND A WRITE CHANGE NOTHING
    @(negedge clk);
    status_reject = 1'b1;
    status_cause  = 3'd2;
    @(negedge clk);
    status_reject = 1'b0;
    write_register(STREAM_WAIT, 32'h0000_0005);
    expect_stop(4, "after a rejected START and a write");

    // AN ACCEPTED START CLEARS IT
    @(negedge clk);
    status_start = 1'b1;
    @(negedge clk);
    status_start = 1'b0;
    read_register(STREAM_WAIT, previous);
    check(previous < 32'd4, $sformatf("STREAM_WAIT %h right after START, expected a new count", previous));
    repeat (8) @(negedge clk);
    read_register(STREAM_WAIT, value);
    check(value === previous + 32'd10, $sformatf("STREAM_WAIT %0d then %0d, 10 cycles apart", previous, value));

    // CORE RESET
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    expect_wait('0, "after reset");

    $display("stream_wait_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $display("BENCH FAIL: %0d check(s) failed", failures);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #10_000;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "stream_wait_tb timed out");
  end

endmodule
