// Unit testbench of the register port handshake under each reset alone.
`timescale 1ps/1ps
module reg_port_tb;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  always #357 clk = ~clk;
  initial begin
    #1100;
    forever #2500 reg_clk = ~reg_clk;
  end

  logic        rst_n;
  logic        reg_rst_n;
  logic        core_rst_n;
  logic        front_rst_n;
  logic        core_open;
  logic        reg_req;
  logic        reg_ack;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        access;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  reset_sync u_core_reset (.clk(clk), .async_rst_n(rst_n), .sync_rst_n(core_rst_n));
  reset_sync u_front_reset (.clk(reg_clk), .async_rst_n(reg_rst_n), .sync_rst_n(front_rst_n));

  reg_port u_dut (
    .reg_clk      (reg_clk),
    .reg_rst_n    (front_rst_n),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .core_open    (core_open),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  // CORE REGISTERS
  logic [31:0] memory [256];
  int          accesses;

  assign access_rdata = memory[access_addr];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 256; i++)
        memory[i] <= 32'h5000_0000 + i;
    end else if (access) begin
      if (access_write)
        memory[access_addr] <= access_wdata;
    end
  end

  always_ff @(posedge clk)
    if (access)
      accesses <= accesses + 1;

  // HOST
  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $error("%s", what);
    end
  endtask

  task automatic transfer(input bit write, input logic [7:0] addr, input logic [31:0] data,
                          output logic [31:0] value);
    @(posedge reg_clk);
    #100;
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = data;
    reg_req   = 1'b1;
    do begin
      @(posedge reg_clk);
      #100;
    end while (!reg_ack);
    value   = reg_rdata;
    reg_req = 1'b0;
    do begin
      @(posedge reg_clk);
      #100;
    end while (reg_ack);
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] value;
    transfer(1'b1, addr, data, value);
  endtask

  task automatic read_register(input logic [7:0] addr, output logic [31:0] value);
    transfer(1'b0, addr, '0, value);
  endtask

  // Watch that reg_ack only rises while a request is raised.
  logic ack_before;
  logic req_before;
  int   reset_age;

  // The front end sees the reset pin two cycles late through its synchronizer.
  always @(posedge reg_clk) begin
    reset_age <= reg_rst_n ? reset_age + 1 : 0;
    if ((reset_age > 3) && reg_ack && !ack_before && !req_before)
      check(1'b0, "reg_ack rose without a request");
    ack_before <= reg_ack;
    req_before <= reg_req;
  end

  logic [31:0] value;
  int          accesses_start;

  initial begin
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    core_open = 1'b0;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    accesses  = 0;
    repeat (10) @(posedge reg_clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    core_open = 1'b1;

    // PLAIN ACCESSES
    write_register(8'd2, 32'h0000_0400);
    write_register(8'd3, 32'h0000_2000);
    read_register(8'd2, value);
    check(value == 32'h0000_0400, "read back of register 2");
    read_register(8'd3, value);
    check(value == 32'h0000_2000, "read back of register 3");
    read_register(8'd9, value);
    check(value == 32'h5000_0009, "read of an untouched register");

    // CORE RESET WITH A REQUEST PENDING
    // The request waits through the reset and completes against the reset values.
    @(posedge clk);
    rst_n     = 1'b0;
    core_open = 1'b0;
    fork
      read_register(8'd2, value);
      begin
        repeat (30) @(posedge clk);
        check(!reg_ack, "reg_ack during core reset");
        rst_n = 1'b1;
        repeat (6) @(posedge clk);
        check(!reg_ack, "reg_ack before the core opened");
        core_open = 1'b1;
      end
    join
    check(value == 32'h5000_0002, "request pending over a core reset reads the reset value");

    // ACCESS IN THE FIRST CYCLE AFTER A CORE RESET
    rst_n     = 1'b0;
    core_open = 1'b0;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    core_open = 1'b1;
    read_register(8'd3, value);
    check(value == 32'h5000_0003, "access right after a core reset");

    // REGISTER RESET IN MID-REQUEST
    // The reset is placed at every core cycle of an access. A request right after
    // it must get its own answer, never the dropped one's.
    for (int offset = 0; offset < 24; offset++) begin
      write_register(8'd20, 32'h0000_1000 + offset);
      @(posedge reg_clk);
      #100;
      reg_we    = 1'b1;
      reg_addr  = 8'd21;
      reg_wdata = 32'h0000_2000 + offset;
      reg_req   = 1'b1;
      repeat (offset) @(posedge clk);
      #10;
      reg_rst_n = 1'b0;
      @(posedge reg_clk);
      #100;
      reg_req = 1'b0;
      repeat (2) @(posedge reg_clk);
      #10;
      check(!reg_ack && (reg_rdata == '0), "front end state during register reset");
      reg_rst_n = 1'b1;
      read_register(8'd20, value);
      check(value == 32'h0000_1000 + offset, $sformatf("read after a register reset at offset %0d", offset));
      read_register(8'd21, value);
      check((value == 32'h0000_2000 + offset) || (value == 32'h5000_0015) || (value == 32'h0000_2000 + offset - 1),
            $sformatf("dropped write left register 21 at %h", value));
    end

    // SHORT REGISTER RESET
    // A one-cycle reset pulse at every core cycle of a write. The next request is
    // raised in the first cycle after the synchronized reset ends, and must get
    // its own answer, never the dropped write's.
    for (int offset = 0; offset < 40; offset++) begin
      write_register(8'd20, 32'h0000_3000 + offset);
      @(posedge reg_clk);
      #100;
      reg_we    = 1'b1;
      reg_addr  = 8'd21;
      reg_wdata = 32'h0000_4000 + offset;
      reg_req   = 1'b1;
      repeat (offset) @(posedge clk);
      @(posedge reg_clk);
      #100;
      reg_rst_n = 1'b0;
      reg_req   = 1'b0;
      @(posedge reg_clk);
      #100;
      reg_rst_n = 1'b1;
      repeat (2) @(posedge reg_clk);
      #100;
      check(!reg_ack, "reg_ack low when the reset has ended");
      reg_we   = 1'b0;
      reg_addr = 8'd20;
      reg_req  = 1'b1;
      do begin
        @(posedge reg_clk);
        #100;
      end while (!reg_ack);
      check(reg_rdata == 32'h0000_3000 + offset,
            $sformatf("answer after a short register reset at offset %0d was %h", offset, reg_rdata));
      reg_req = 1'b0;
      do begin
        @(posedge reg_clk);
        #100;
      end while (reg_ack);
    end

    // REQUEST RAISED WHILE THE RESET PIN IS LOW
    // The front end sees the pin two cycles late, so it can still pass the
    // request to the core, and the reset then drops it with its answer on the way.
    for (int trial = 0; trial < 48; trial++) begin
      write_register(8'd22, 32'h0000_5000 + trial);
      @(posedge reg_clk);
      #(100 + (trial * 97) % 2000);
      reg_rst_n = 1'b0;
      @(posedge reg_clk);
      #50;
      reg_we    = 1'b1;
      reg_addr  = 8'd23;
      reg_wdata = 32'h0000_6000 + trial;
      reg_req   = 1'b1;
      #50;
      reg_rst_n = 1'b1;
      @(posedge reg_clk);
      #100;
      reg_req = 1'b0;
      @(posedge reg_clk);
      #100;
      reg_we   = 1'b0;
      reg_addr = 8'd22;
      reg_req  = 1'b1;
      do begin
        @(posedge reg_clk);
        #100;
      end while (!reg_ack);
      check(reg_rdata == 32'h0000_5000 + trial,
            $sformatf("answer after a request raised in reset, trial %0d, was %h", trial, reg_rdata));
      reg_req = 1'b0;
      do begin
        @(posedge reg_clk);
        #100;
      end while (reg_ack);
    end

    // A JOB OF THE CORE CONTINUES THROUGH A REGISTER RESET
    accesses_start = accesses;
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    check(accesses == accesses_start, "core access without a request");
    reg_rst_n = 1'b1;
    write_register(8'd30, 32'hcafe_0001);
    read_register(8'd30, value);
    check(value == 32'hcafe_0001, "access right after a register reset");
    check(accesses == accesses_start + 2, "one core access per request");

    $display("reg_port_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
      $fatal(1, "reg_port_tb failed");
    $finish;
  end

  initial begin
    #200_000_000;
    $fatal(1, "reg_port_tb timed out");
  end

endmodule
