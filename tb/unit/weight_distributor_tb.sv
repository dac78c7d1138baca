// Unit testbench of the weight distributor: discard mode, slice halves and set checks.
module weight_distributor_tb;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic         rst_n;
  logic         flush;
  logic [255:0] w_tdata;
  logic         w_tvalid;
  logic         w_tready;
  logic         w_tlast;
  logic [1:0]   w_tdest;
  logic [1:0]   w_tuser;
  logic [3:0]   strm_valid;
  logic [3:0]   strm_ready;
  logic [511:0] strm_data;
  logic [3:0]   strm_header;
  logic [3:0]   strm_last;
  logic         stream_error;
  logic [2:0]   stream_cause;
  logic         empty;

  weight_distributor u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_open    (1'b1),
    .flush        (flush),
    .w_tdata      (w_tdata),
    .w_tvalid     (w_tvalid),
    .w_tready     (w_tready),
    .w_tlast      (w_tlast),
    .w_tdest      (w_tdest),
    .w_tuser      (w_tuser),
    .strm_valid   (strm_valid),
    .strm_ready   (strm_ready),
    .strm_data    (strm_data),
    .strm_header  (strm_header),
    .strm_last    (strm_last),
    .stream_error (stream_error),
    .stream_cause (stream_cause),
    .empty        (empty)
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

  // SLICE SINKS
  // Each expected half is {header, last, data}.
  logic [129:0] expected [4][$];
  int           ready_percent = 100;

  always @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (rst_n && strm_valid[slice] && strm_ready[slice]) begin
        logic [129:0] half;
        half = {strm_header[slice], strm_last[slice], strm_data[128*slice +: 128]};
        if (expected[slice].size() == 0) begin
          check(1'b0, $sformatf("slice %0d got an unexpected half", slice));
        end else begin
          check(half == expected[slice][0], $sformatf("slice %0d half mismatch", slice));
          void'(expected[slice].pop_front());
        end
      end
    end
    #0.5;
    for (int slice = 0; slice < 4; slice++)
      strm_ready[slice] <= ($urandom_range(99) < ready_percent);
  end

  // SOURCE
  int beat_number = 0;

  task automatic send(input logic [1:0] dest, input bit header, input bit last, input bit first,
                      input bit kept);
    logic [255:0] data;
    data = {8{$urandom()}} ^ {beat_number, 224'd0};
    beat_number++;
    w_tdata  <= data;
    w_tdest  <= dest;
    w_tuser  <= {first, header};
    w_tlast  <= last;
    w_tvalid <= 1'b1;
    do @(posedge clk); while (!w_tready);
    w_tvalid <= 1'b0;
    if (kept) begin
      expected[dest].push_back({header, 1'b0, data[127:0]});
      expected[dest].push_back({header, last, data[255:128]});
    end
  endtask

  // One segment set in the preferred order: header beats each followed by payload.
  task automatic send_set(input int headers [4], input int payloads [4], input bit first);
    int header_left [4];
    int payload_left [4];
    bit done [4];
    bit marked;
    header_left  = headers;
    payload_left = payloads;
    done         = '{default: 1'b0};
    marked       = first;
    while (!(done[0] && done[1] && done[2] && done[3])) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (!done[slice]) begin
          bit header;
          bit last;
          header = (header_left[slice] > 0) && ((payload_left[slice] == 0) ||
                   (header_left[slice] * 2 >= payload_left[slice]));
          if (header)
            header_left[slice]--;
          else
            payload_left[slice]--;
          last = (header_left[slice] == 0) && (payload_left[slice] == 0);
          send(2'(slice), header, last, marked, 1'b1);
          marked = 1'b0;
          done[slice] = last;
        end
      end
    end
  endtask

  task automatic drain_all();
    int guard;
    guard = 0;
    while ((expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size() != 0) ||
           !empty) begin
      @(posedge clk);
      guard++;
      if (guard > 5000) begin
        check(1'b0, "halves never arrived");
        break;
      end
    end
  endtask

  task automatic expect_error(input logic [2:0] cause, input string what);
    repeat (3) @(posedge clk);
    check(stream_error && (stream_cause == cause), $sformatf("%s: error %0b cause %0d", what, stream_error, stream_cause));
    drain_all();
    @(posedge clk);
    flush <= 1'b1;
    @(posedge clk);
    flush <= 1'b0;
    @(posedge clk);
    check(!stream_error, "error cleared by the flush");
  endtask

  int headers [4];
  int payloads [4];
  int wait_cycles;

  initial begin
    rst_n    = 1'b0;
    flush    = 1'b0;
    w_tvalid = 1'b0;
    w_tdata  = '0;
    w_tdest  = '0;
    w_tuser  = '0;
    w_tlast  = 1'b0;
    strm_ready = '0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // DISCARD AFTER RESET
    send(2'd0, 1'b1, 1'b0, 1'b0, 1'b0);
    send(2'd1, 1'b0, 1'b0, 1'b0, 1'b0);
    send(2'd2, 1'b0, 1'b1, 1'b0, 1'b0);
    repeat (4) @(posedge clk);
    check(empty && !stream_error, "unmarked beats after reset are discarded");

    // WAKE-UP
    // A beat offered while idle is accepted within 4 cycles.
    w_tdata  <= '0;
    w_tdest  <= 2'd0;
    w_tuser  <= 2'b11;
    w_tlast  <= 1'b0;
    w_tvalid <= 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge clk);
      wait_cycles++;
    end while (!w_tready);
    w_tvalid <= 1'b0;
    check(wait_cycles <= 4, $sformatf("idle beat accepted after %0d cycles", wait_cycles));
    expected[0].push_back({1'b1, 1'b0, 128'd0});
    expected[0].push_back({1'b1, 1'b0, 128'd0});

    // LEGAL STREAM, TWO SETS
    // The set begun by the wake-up beat continues with one header beat less in slice 0.
    ready_percent = 60;
    headers  = '{1, 2, 2, 2};
    payloads = '{3, 4, 4, 4};
    send_set(headers, payloads, 1'b0);
    headers  = '{4, 4, 4, 4};
    payloads = '{9, 5, 7, 8};
    send_set(headers, payloads, 1'b0);
    drain_all();
    check(!stream_error, "legal stream raises no error");

    // A JOB'S FIRST BEAT WHILE BEATS ARE KEPT
    headers  = '{2, 2, 2, 2};
    payloads = '{1, 1, 1, 1};
    send_set(headers, payloads, 1'b1);
    drain_all();
    check(!stream_error, "marked beat after a complete set is kept");

    // UNEQUAL SET
    headers  = '{2, 2, 3, 2};
    payloads = '{2, 2, 2, 2};
    send_set(headers, payloads, 1'b1);
    // slice 2 ends last, and its faulting last beat is dropped
    expected[2].pop_back();
    expected[2].pop_back();
    expect_error(3'd3, "unequal set");

    // DISCARD AFTER AN ERROR
    send(2'd0, 1'b1, 1'b0, 1'b0, 1'b0);
    send(2'd0, 1'b0, 1'b1, 1'b0, 1'b0);
    repeat (3) @(posedge clk);
    check(empty && !stream_error, "unmarked beats after a flush are discarded");

    // BEAT OF THE NEXT SET BEFORE THE SET HAS ENDED
    send(2'd0, 1'b1, 1'b0, 1'b1, 1'b1);
    send(2'd0, 1'b0, 1'b1, 1'b0, 1'b1);
    send(2'd1, 1'b1, 1'b1, 1'b0, 1'b1);
    send(2'd0, 1'b1, 1'b0, 1'b0, 1'b0);
    expect_error(3'd5, "beat of the next set");

    // MORE THAN 32 HEADER BEATS
    send(2'd3, 1'b1, 1'b0, 1'b1, 1'b1);
    for (int beat = 1; beat < 32; beat++)
      send(2'd3, 1'b1, 1'b0, 1'b0, 1'b1);
    send(2'd3, 1'b1, 1'b0, 1'b0, 1'b0);
    expect_error(3'd5, "33 header beats");

    // MORE THAN 128 PAYLOAD BEATS
    send(2'd1, 1'b1, 1'b0, 1'b1, 1'b1);
    for (int beat = 0; beat < 128; beat++)
      send(2'd1, 1'b0, 1'b0, 1'b0, 1'b1);
    send(2'd1, 1'b0, 1'b0, 1'b0, 1'b0);
    expect_error(3'd5, "129 payload beats");

    // SEGMENT WITHOUT A HEADER BEAT
    send(2'd2, 1'b0, 1'b0, 1'b1, 1'b1);
    send(2'd2, 1'b0, 1'b1, 1'b0, 1'b0);
    expect_error(3'd5, "segment without a header beat");

    // JOB'S FIRST BEAT IN THE MIDDLE OF A SET
    send(2'd0, 1'b1, 1'b0, 1'b1, 1'b1);
    send(2'd1, 1'b1, 1'b0, 1'b1, 1'b0);
    expect_error(3'd5, "first beat inside a set");

    // FLUSH WITH A MARKED BEAT ARRIVING
    // The marked beat accepted in the flush cycle starts the next stream.
    send(2'd0, 1'b1, 1'b0, 1'b0, 1'b0);
    w_tdata  <= {8{32'h1234_5678}};
    w_tdest  <= 2'd1;
    w_tuser  <= 2'b11;
    w_tlast  <= 1'b1;
    w_tvalid <= 1'b1;
    flush    <= 1'b1;
    do @(posedge clk); while (!w_tready);
    w_tvalid <= 1'b0;
    flush    <= 1'b0;
    expected[1].push_back({1'b1, 1'b0, {4{32'h1234_5678}}});
    expected[1].push_back({1'b1, 1'b1, {4{32'h1234_5678}}});
    drain_all();
    check(!stream_error, "marked beat over a flush is kept");

    $display("weight_distributor_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
      $fatal(1, "weight_distributor_tb failed");
    $finish;
  end

  initial begin
    #2_000_000;
    $fatal(1, "weight_distributor_tb timed out");
  end

endmodule
