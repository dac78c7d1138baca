// Four-state reset check of the engine's netlists: no control output stays unknown once both resets have acted.
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD     = 0.714;
  localparam real REG_CLK_PERIOD = 5.0;
  localparam int  RESET_CYCLES   = 160;  // clk cycles, 22 reg_clk cycles
  localparam int  CHECK_CYCLES   = 240;  // clk cycles after both resets end
  localparam int  SLICES         = 4;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [255:0] w_tdata = '0;
  logic         w_tvalid = 1'b0;
  logic         w_tlast = 1'b0;
  logic [1:0]   w_tdest = '0;
  logic [1:0]   w_tuser = '0;
  logic [127:0] a_data = '0;
  logic         a_valid = 1'b0;
  logic         r_tready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;

  wire          w_tready;
  wire          a_ready;
  wire [127:0]  r_tdata;
  wire          r_tvalid;
  wire          r_tlast;
  wire          reg_ack;
  wire [31:0]   reg_rdata;
  wire          idle;
  wire [16:0]   scan_out;

  gemv_engine dut (
    .clk(clk), .rst_n(rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .w_tdata(w_tdata), .w_tvalid(w_tvalid), .w_tready(w_tready), .w_tlast(w_tlast),
    .w_tdest(w_tdest), .w_tuser(w_tuser),
    .a_data(a_data), .a_valid(a_valid), .a_ready(a_ready),
    .r_tdata(r_tdata), .r_tvalid(r_tvalid), .r_tready(r_tready), .r_tlast(r_tlast),
    .reg_req(reg_req), .reg_ack(reg_ack), .reg_we(reg_we), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_rdata(reg_rdata),
    .idle(idle), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  // OBSERVED OUTPUTS
  wire [5:0] top_controls = {w_tready, a_ready, r_tvalid, r_tlast, reg_ack, idle};
  localparam string TOP_NAMES [6] = '{"w_tready", "a_ready", "r_tvalid", "r_tlast", "reg_ack", "idle"};

  wire [6:0] slice_controls [SLICES];
  localparam string SLICE_NAMES [7] = '{"strm_ready", "tile_ready", "res_valid", "job_alive",
                                        "job_mac", "job_done", "job_error"};
  assign slice_controls[0] = {dut.u_slice0.strm_ready, dut.u_slice0.tile_ready, dut.u_slice0.res_valid,
                              dut.u_slice0.job_alive, dut.u_slice0.job_mac, dut.u_slice0.job_done,
                              dut.u_slice0.job_error};
  assign slice_controls[1] = {dut.u_slice1.strm_ready, dut.u_slice1.tile_ready, dut.u_slice1.res_valid,
                              dut.u_slice1.job_alive, dut.u_slice1.job_mac, dut.u_slice1.job_done,
                              dut.u_slice1.job_error};
  assign slice_controls[2] = {dut.u_slice2.strm_ready, dut.u_slice2.tile_ready, dut.u_slice2.res_valid,
                              dut.u_slice2.job_alive, dut.u_slice2.job_mac, dut.u_slice2.job_done,
                              dut.u_slice2.job_error};
  assign slice_controls[3] = {dut.u_slice3.strm_ready, dut.u_slice3.tile_ready, dut.u_slice3.res_valid,
                              dut.u_slice3.job_alive, dut.u_slice3.job_mac, dut.u_slice3.job_done,
                              dut.u_slice3.job_error};

  // FIRST UNKNOWN AFTER RESET
  int    unknown_cycles [1 + SLICES];
  string first_unknown [1 + SLICES];
  int    last_unknown_in_reset [1 + SLICES];
  int    cycle = 0;
  bit    checking = 1'b0;

  task automatic record(int group, logic [6:0] values, int width, string names []);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(values[width - 1 - bit_index])) begin
        if (first_unknown[group] == "")
          first_unknown[group] = $sformatf("%s at cycle %0d", names[bit_index], cycle);
        unknown_cycles[group]++;
        return;
      end
    end
  endtask

  // Samples are taken on the falling clk edge, away from the flops' updates.
  always @(negedge clk) begin
    if (!checking) begin
      if ($isunknown(top_controls))
        last_unknown_in_reset[0] = cycle;
      for (int slice = 0; slice < SLICES; slice++)
        if ($isunknown(slice_controls[slice]))
          last_unknown_in_reset[1 + slice] = cycle;
    end else begin
      record(0, {1'b0, top_controls}, 6, TOP_NAMES);
      for (int slice = 0; slice < SLICES; slice++)
        record(1 + slice, slice_controls[slice], 7, SLICE_NAMES);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // RESET SEQUENCE
  initial begin
    foreach (unknown_cycles[group]) begin
      unknown_cycles[group] = 0;
      last_unknown_in_reset[group] = -1;
      first_unknown[group] = "";
    end

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    @(posedge clk);
    cycle = 0;
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;
    report();
    $finish;
  end

  function automatic void report();
    int failed = 0;
    int started_unknown = 0;
    foreach (last_unknown_in_reset[group])
      if (last_unknown_in_reset[group] >= 0)
        started_unknown++;
    for (int group = 0; group <= SLICES; group++) begin
      string name = group == 0 ? "gemv_engine" : $sformatf("u_slice%0d", group - 1);
      int outputs = group == 0 ? 6 : 7;
      if (unknown_cycles[group] == 0) begin
        $display("PASS xprop %s: %0d control outputs known in all %0d cycles after reset, %s", name, outputs,
                 CHECK_CYCLES, last_unknown_in_reset[group] < 0 ? "and from the first sample in reset"
                 : $sformatf("unknown until reset cycle %0d", last_unknown_in_reset[group]));
      end else begin
        $display("FAIL xprop %s: unknown in %0d of %0d cycles after reset, first %s",
                 name, unknown_cycles[group], CHECK_CYCLES, first_unknown[group]);
        failed++;
      end
    end
    // Outputs that are never unknown, even at time 0, mean that the netlist did not start from X.
    if (started_unknown == 0) begin
      $display("FAIL xprop start: no control output was unknown at the start, so the run did not start from X");
      failed++;
    end
    if (failed)
      $error("xprop: %0d of %0d groups with unknown control outputs", failed, 1 + SLICES);
    else
      $display("xprop: %0d groups passed", 1 + SLICES);
  endfunction

endmodule
