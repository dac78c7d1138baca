// FP32 row accumulation in one SRAM with a BF16 drain of the final rows.
module accumulator (
  input  logic          clk,        // gated root clock
  input  logic          clk_free,   // ungated slice clock
  input  logic          rst_n,
  input  logic          job_abort,

  // chunks from the group scaling
  input  logic          chunk_valid,
  input  logic [7:0]    chunk_row,
  input  logic          chunk_first_group,
  input  logic          chunk_last_group,
  input  logic          chunk_job_last,
  input  logic [127:0]  product_data,
  input  logic          scale_busy,

  // round control
  input  logic          next_first_group,
  output logic          back_ready,
  output logic          back_idle,
  output logic          back_done,

  // result rows
  output logic          res_valid,
  input  logic          res_ready,
  output logic [63:0]   res_data
);

  localparam int DEPTH   = 4;            // drain rows buffered ahead of res_data
  localparam int CREDITS = DEPTH + 1;

  // CHUNK PIPELINE
  // Stage k holds the chunk k cycles after group_scale offered it. The read
  // is in cycle 1, the adder takes its operands in cycle 3, and its sum is
  // written in cycle 8, so the read-to-write latency is 7 cycles. Rows of a
  // round are 32 cycles apart, so no read can meet a write still in flight.
  logic [7:1] stage_valid;
  logic [3:1] stage_first_group;
  logic [7:1] stage_last_group;
  logic [7:1] stage_job_last;
  logic [7:0] stage_row [1:7];

  always_ff @(posedge clk) begin
    if (!rst_n || job_abort)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[6:1], chunk_valid};
  end

  always_ff @(posedge clk) begin
    stage_first_group <= {stage_first_group[2:1], chunk_first_group};
    stage_last_group  <= {stage_last_group[6:1], chunk_last_group};
    stage_job_last    <= {stage_job_last[6:1], chunk_job_last};
    stage_row[1]      <= chunk_row;
    for (int k = 2; k <= 7; k++)
      stage_row[k] <= stage_row[k-1];
  end

  // DRAIN BOOKKEEPING
  // Final rows are written in ascending order from row 0, so one count tells
  // which rows may be drained. A job's first chunk (row 0, first group)
  // restarts the counts, which also covers an abort seen while the root
  // clock was off.
  logic       write_due;
  logic       chunk_read;
  logic       drain_read;
  logic       drain_pending;
  logic       credit_free;
  logic       job_start;
  logic       accept;
  logic [8:0] final_rows;
  logic [8:0] drain_row;
  logic       job_end_seen;
  logic [7:0] last_row;
  logic [2:0] outstanding;              // drain reads not yet accepted on res_

  assign write_due     = stage_valid[7];
  assign chunk_read    = chunk_valid & ~chunk_first_group;
  assign drain_pending = drain_row != final_rows;
  assign credit_free   = outstanding < 3'(CREDITS);
  assign drain_read    = ~write_due & ~chunk_read & drain_pending & credit_free & ~job_abort;
  assign job_start     = chunk_valid & chunk_first_group & (chunk_row == 8'd0);
  assign accept        = res_valid & res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || job_abort) begin
      final_rows   <= 9'd0;
      drain_row    <= 9'd0;
      job_end_seen <= 1'b0;
      outstanding  <= 3'd0;
    end else begin
      if (job_start) begin
        final_rows   <= 9'd0;
        drain_row    <= 9'd0;
        job_end_seen <= 1'b0;
      end else begin
        if (write_due && stage_last_group[7])
          final_rows <= {1'b0, stage_row[7]} + 9'd1;
        if (write_due && stage_job_last[7])
          job_end_seen <= 1'b1;
        if (drain_read)
          drain_row <= drain_row + 9'd1;
      end
      outstanding <= outstanding + 3'(drain_read) - 3'(accept);
    end
  end

  always_ff @(posedge clk)
    if (write_due && stage_job_last[7])
      last_row <= stage_row[7];

  // SRAM PORT
  // Reads fall in odd cycles and writes in even ones, and a drain read takes
  // any cycle that neither uses.
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_addr;
  logic [127:0] sram_rdata;
  logic [127:0] sram_wdata;
  logic         drain_op;
  logic         drain_op_last;

  always_ff @(posedge clk) begin
    if (!rst_n || job_abort) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
      drain_op    <= 1'b0;
    end else begin
      sram_enable <= write_due | chunk_read | drain_read;
      sram_write  <= write_due;
      drain_op    <= drain_read;
    end
  end

  always_ff @(posedge clk) begin
    if (write_due)
      sram_addr <= stage_row[7];
    else if (chunk_read)
      sram_addr <= chunk_row;
    else
      sram_addr <= drain_row[7:0];
    drain_op_last <= job_end_seen && (drain_row[7:0] == last_row);
  end

  sram_256x128 u_rows (
    .clk   (clk),
    .enable(sram_enable),
    .write (sram_write),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // READ DATA
  // The macro output is registered before any logic, and only after a real
  // read, because a cycle without a read leaves it unknown.
  logic         read_done;
  logic         drain_done;
  logic         drain_done_last;
  logic         drain_ready;
  logic         drain_ready_last;
  logic [127:0] read_data;

  always_ff @(posedge clk) begin
    if (!rst_n || job_abort) begin
      read_done   <= 1'b0;
      drain_done  <= 1'b0;
      drain_ready <= 1'b0;
    end else begin
      read_done   <= sram_enable & ~sram_write;
      drain_done  <= drain_op;
      drain_ready <= drain_done;
    end
  end

  always_ff @(posedge clk) begin
    drain_done_last  <= drain_op_last;
    drain_ready_last <= drain_done_last;
    if (read_done)
      read_data <= sram_rdata;
  end

  // FP32 ADD
  // A first-group chunk is added to -0, which returns the product unchanged,
  // a -0 product included.
  for (genvar t = 0; t < 4; t++) begin : g_token
    fp32_adder u_adder (
      .clk (clk),
      .a   (stage_first_group[3] ? 32'h8000_0000 : read_data[32*t +: 32]),
      .b   (product_data[32*t +: 32]),
      .sum (sram_wdata[32*t +: 32])
    );
  end

  // BF16 ROUNDING
  // Adding 0x7FFF plus bit 16 carries into bit 16 exactly when bit 15 is set
  // and either bit 16 or a lower bit is set.
  function automatic logic [15:0] to_bf16(input logic [31:0] value);
    logic carry;
    if ((value[30:23] == 8'hff) && (value[22:0] != 23'd0))
      return 16'h7fc0;
    carry = value[15] & (value[16] | (|value[14:0]));
    return value[31:16] + {15'd0, carry};
  endfunction

  logic [63:0] drain_row_bf16;

  always_comb
    for (int t = 0; t < 4; t++)
      drain_row_bf16[16*t +: 16] = to_bf16(read_data[32*t +: 32]);

  // DRAIN BUFFER
  logic [63:0] buffer_data [DEPTH];
  logic        buffer_last [DEPTH];
  logic [1:0]  buffer_write_ptr;
  logic [1:0]  buffer_read_ptr;
  logic [2:0]  buffer_count;
  logic        pop;
  logic        res_last;

  assign pop = (~res_valid | res_ready) & (buffer_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || job_abort) begin
      buffer_write_ptr <= 2'd0;
      buffer_read_ptr  <= 2'd0;
      buffer_count     <= 3'd0;
    end else begin
      buffer_write_ptr <= buffer_write_ptr + 2'(drain_ready);
      buffer_read_ptr  <= buffer_read_ptr + 2'(pop);
      buffer_count     <= buffer_count + 3'(drain_ready) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (drain_ready) begin
      buffer_data[buffer_write_ptr] <= drain_row_bf16;
      buffer_last[buffer_write_ptr] <= drain_ready_last;
    end
  end

  // RESULT PORT
  // The valid flop runs on the free clock like the other port flops. A row is
  // offered only while the back end is busy, so the root clock is running
  // whenever the data side moves.
  always_ff @(posedge clk_free) begin
    if (!rst_n || job_abort)
      res_valid <= 1'b0;
    else if (pop)
      res_valid <= 1'b1;
    else if (res_ready)
      res_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      res_data <= buffer_data[buffer_read_ptr];
      res_last <= buffer_last[buffer_read_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_abort)
      back_done <= 1'b0;
    else
      back_done <= accept & res_last;
  end

  // ROUND CONTROL
  // Rows never share an address within a job and the drain waits in the SRAM
  // for free cycles, so the back end can take any round. next_first_group is
  // not needed here.
  always_ff @(posedge clk)
    back_ready <= rst_n;

  assign back_idle = ~(scale_busy | (|stage_valid) | sram_enable | read_done | drain_done
                       | drain_ready | (buffer_count != 3'd0) | res_valid | drain_pending
                       | back_done);

endmodule
