// Result FIFOs of the four slices and the packing of rows into result beats.
module result_drain #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_open,
  input  logic         job_start,
  input  logic         flush,
  input  logic [8:0]   job_rows,         // M / 4

  // SLICE RESULT PORTS
  input  logic [3:0]   res_valid,
  output logic [3:0]   res_ready,
  input  logic [255:0] res_data,         // 64 bits a slice

  // RESULT OUTPUT
  output logic [127:0] r_tdata,
  output logic         r_tvalid,
  input  logic         r_tready,
  output logic         r_tlast,

  output logic         last_accepted,
  output logic         empty
);

  localparam int DEPTH      = LANES + 4;
  localparam int PTR_WIDTH  = $clog2(DEPTH);
  localparam int CNT_WIDTH  = $clog2(DEPTH + 1);

  // ABORT BLANKING
  // The slices see job_abort one cycle after the flush and may offer an old row
  // in that cycle and the next, so res_ready stays low in both.
  logic blank;

  always_ff @(posedge clk) begin
    if (!rst_n)
      blank <= 1'b0;
    else
      blank <= flush;
  end

  // SLICE FIFOS
  logic [3:0]           has_row;
  logic [3:0]           head_valid;
  logic [3:0]           pop;
  logic [63:0]          head [4];
  logic [CNT_WIDTH-1:0] count [4];
  logic [3:0]           capture_valid;

  for (genvar slice = 0; slice < 4; slice++) begin : g_fifo
    logic [63:0]          capture_data;
    logic [63:0]          rows [DEPTH];
    logic [PTR_WIDTH-1:0] write_ptr;
    logic [DEPTH-1:0]     read_select;    // one-hot read pointer
    logic [CNT_WIDTH-1:0] count_next;
    logic                 push;

    // A row can still arrive from the previous cycle's ready, so room is kept
    // for it before the ready is raised again.
    assign push       = capture_valid[slice];
    assign count_next = count[slice] + CNT_WIDTH'(push) - CNT_WIDTH'(pop[slice]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        res_ready[slice]     <= 1'b0;
        capture_valid[slice] <= 1'b0;
        write_ptr            <= '0;
        read_select          <= DEPTH'(1);
        count[slice]         <= '0;
      end else if (flush) begin
        res_ready[slice]     <= 1'b0;
        capture_valid[slice] <= 1'b0;
        read_select          <= DEPTH'(1) << write_ptr;
        count[slice]         <= '0;
      end else begin
        res_ready[slice]     <= !blank && ((32'(count_next) + 32'(res_ready[slice])) < DEPTH);
        capture_valid[slice] <= res_valid[slice] && res_ready[slice];
        if (push)
          write_ptr <= (write_ptr == PTR_WIDTH'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
        if (pop[slice])
          read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        count[slice] <= count_next;
      end
    end

    always_ff @(posedge clk) begin
      if (res_valid[slice] && res_ready[slice])
        capture_data <= res_data[64*slice +: 64];
      if (push)
        rows[write_ptr] <= capture_data;
    end

    assign has_row[slice] = (count[slice] != '0);

    // The head row is registered out of the FIFO, so a row can leave from the
    // second cycle after it is written, and never in the cycle after a pop.
    always_ff @(posedge clk) begin
      if (!rst_n)
        head_valid[slice] <= 1'b0;
      else
        head_valid[slice] <= has_row[slice] && !pop[slice] && !flush;
    end

    always_ff @(posedge clk) begin
      logic [63:0] selected;
      selected = '0;
      for (int entry = 0; entry < DEPTH; entry++)
        selected = selected | (rows[entry] & {64{read_select[entry]}});
      head[slice] <= selected;
    end
  end

  // PACKING
  // Beats alternate between the rows of slices 0 and 1 and those of slices 2 and 3.
  logic         pair;
  logic [9:0]   beat_count;
  logic         emit;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         skid_valid;

  assign emit      = !flush && !skid_valid && (pair ? (head_valid[2] && head_valid[3]) : (head_valid[0] && head_valid[1]));
  assign beat_data = pair ? {head[3], head[2]} : {head[1], head[0]};
  assign beat_last = (beat_count == ({job_rows, 1'b0} - 10'd1));
  assign pop       = emit ? (pair ? 4'b1100 : 4'b0011) : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n || flush || job_start) begin
      pair       <= 1'b0;
      beat_count <= '0;
    end else if (emit) begin
      pair       <= !pair;
      beat_count <= beat_count + 10'd1;
    end
  end

  // OUTPUT STAGE
  // r_tready only steers the output register and its skid register, and the
  // packing sees the skid register's state from the previous cycle.
  logic         out_valid;
  logic         out_stale;                // offered before an abort
  logic [127:0] skid_data;
  logic         skid_last;
  logic         taken;

  assign r_tvalid = out_valid && port_open;
  assign taken    = r_tvalid && r_tready;

  // The last beat is reported a cycle late, because job control sits at the
  // far end of the column from the result pins.
  always_ff @(posedge clk) begin
    if (!rst_n)
      last_accepted <= 1'b0;
    else
      last_accepted <= taken && r_tlast && !out_stale;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_stale  <= 1'b0;
      r_tlast    <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!out_valid || taken) begin
        if (skid_valid && !flush) begin
          out_valid <= 1'b1;
          out_stale <= 1'b0;
          r_tlast   <= skid_last;
        end else if (emit) begin
          out_valid <= 1'b1;
          out_stale <= 1'b0;
          r_tlast   <= beat_last;
        end else begin
          out_valid <= 1'b0;
          out_stale <= 1'b0;
        end
        skid_valid <= 1'b0;
      end else begin
        if (flush)
          out_stale <= 1'b1;
        skid_valid <= (skid_valid && !flush) || emit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || taken) begin
      if (skid_valid)
        r_tdata <= skid_data;
      else if (emit)
        r_tdata <= beat_data;
    end else if (emit) begin
      skid_data <= beat_data;
      skid_last <= beat_last;
    end
  end

  assign empty = !out_valid && !skid_valid && (capture_valid == 4'b0000)
              && !has_row[0] && !has_row[1] && !has_row[2] && !has_row[3];

endmodule
