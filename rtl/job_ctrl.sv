// Job start, stop, completion and error handling of the engine.
module job_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // REGISTERS
  input  logic        ctrl_start,
  input  logic        ctrl_abort,
  input  logic [10:0] rows,
  input  logic [13:0] cols,
  input  logic [63:0] code_count,
  input  logic [63:0] code_symbol,
  output logic        status_start,
  output logic        status_reject,
  output logic        status_done,
  output logic        status_abort,
  output logic        status_error,
  output logic [2:0]  status_cause,
  output logic        mac_update,
  output logic [31:0] mac_value,

  // JOB
  output logic        busy,
  output logic        busy_next,
  output logic        start_pulse,      // one cycle after the START is accepted
  output logic        stop,             // the job is stopped in this cycle
  output logic        abort_pulse,      // one cycle after the job is stopped
  output logic [8:0]  job_rows,         // M / 4
  output logic [8:0]  job_groups,       // K / 32
  output logic [63:0] job_code_count,
  output logic [63:0] job_code_symbol,

  // EVENTS
  input  logic [3:0]  slice_mac,
  input  logic [3:0]  slice_done,
  input  logic [3:0]  slice_error,
  input  logic [11:0] slice_cause,      // three bits a slice
  input  logic        stream_error,
  input  logic [2:0]  stream_cause,
  input  logic        drain_last,       // the job's last result beat was accepted

  // IDLE
  input  logic        stream_empty,
  input  logic        tile_idle,
  input  logic        drain_empty,
  output logic        idle
);

  localparam logic [2:0] BAD_TABLE = 3'd1;
  localparam logic [2:0] BAD_DIMS  = 3'd2;

  // START CHECKS
  // The checks are pipelined over three cycles. Register accesses are many cycles
  // apart, so they always see the table and dimensions of earlier writes.
  logic [8:0]  pair_sum [4];
  logic [15:0] pair_space [4];
  logic [9:0]  short_sum;
  logic [9:0]  long_sum;
  logic [16:0] short_space;
  logic [16:0] long_space;
  logic        dims_stage;
  logic        dims_wait;
  logic        table_ok;
  logic        dims_ok;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      logic [7:0] shorter;
      logic [7:0] longer;
      shorter = code_count[16*pair +: 8];
      longer  = code_count[16*pair + 8 +: 8];
      pair_sum[pair]   <= 9'(shorter) + 9'(longer);
      pair_space[pair] <= 16'((17'(shorter) << (7 - 2*pair)) + (17'(longer) << (6 - 2*pair)));
    end
    short_sum   <= 10'(pair_sum[0]) + 10'(pair_sum[1]);
    long_sum    <= 10'(pair_sum[2]) + 10'(pair_sum[3]);
    short_space <= 17'(pair_space[0]) + 17'(pair_space[1]);
    long_space  <= 17'(pair_space[2]) + 17'(pair_space[3]);
    table_ok    <= ((11'(short_sum) + 11'(long_sum)) == 11'd16)
                && ((18'(short_space) + 18'(long_space)) == 18'd256);
    dims_stage  <= (rows[5:0] == 6'd0) && (rows != 11'd0) && (rows <= 11'd1024)
                && (cols[4:0] == 5'd0) && (cols != 14'd0) && (cols <= 14'd8192);
    dims_wait   <= dims_stage;
    dims_ok     <= dims_wait;
  end

  // START is taken one cycle after the write, so that an ABORT in the same write
  // has already ended the running job.
  logic start_wait;
  logic accept;
  logic reject;

  assign accept = start_wait && !busy && table_ok && dims_ok;
  assign reject = start_wait && !busy && !(table_ok && dims_ok);

  // SLICE EVENTS
  // Slice events count for the running job only once its job_start has reached
  // the slices. The top registers job_start and job_abort on their way to the
  // slices and the slices' events on their way here, so job_start is at the
  // slice pins one cycle after start_pulse, and an event from the slices comes
  // here one cycle after it left them. A stopped job's slices give events up to
  // the cycle in which job_abort reaches them, two cycles after the stop, so
  // from the cycle after a stop to the cycle after the next start_pulse every
  // event here is the stopped job's and is dropped.
  logic       start_at_slices;
  logic       events_on;
  logic [3:0] mac_event;
  logic [3:0] done_event;
  logic [3:0] error_event;

  assign mac_event   = events_on ? slice_mac : 4'd0;
  assign done_event  = events_on ? slice_done : 4'd0;
  assign error_event = events_on ? slice_error : 4'd0;

  // STOP AND COMPLETION
  logic [3:0] done_seen;
  logic       last_seen;
  logic       stop_abort;
  logic       stop_error;
  logic       complete;
  logic [2:0] error_cause;

  // Errors found in one cycle report the lowest CAUSE.
  always_comb begin
    error_cause = stream_error ? stream_cause : 3'd7;
    for (int slice = 0; slice < 4; slice++)
      if (error_event[slice] && (slice_cause[3*slice +: 3] < error_cause))
        error_cause = slice_cause[3*slice +: 3];
  end

  assign stop_abort = busy && ctrl_abort;
  assign stop_error = busy && !ctrl_abort && ((|error_event) || stream_error);
  assign complete   = busy && !ctrl_abort && !stop_error
                   && (&(done_seen | done_event)) && (last_seen || drain_last);

  assign stop      = stop_abort || stop_error;
  assign busy_next = accept || (busy && !stop_abort && !stop_error && !complete);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_wait      <= 1'b0;
      busy            <= 1'b0;
      start_pulse     <= 1'b0;
      abort_pulse     <= 1'b0;
      start_at_slices <= 1'b0;
      events_on       <= 1'b0;
      done_seen       <= '0;
      last_seen       <= 1'b0;
    end else begin
      start_wait      <= ctrl_start;
      busy            <= busy_next;
      start_pulse     <= accept;
      abort_pulse     <= stop;
      start_at_slices <= start_pulse;
      events_on       <= busy_next && (events_on || start_at_slices);
      if (accept) begin
        done_seen <= '0;
        last_seen <= 1'b0;
      end else begin
        done_seen <= done_seen | done_event;
        last_seen <= last_seen | drain_last;
      end
    end
  end

  // JOB COPIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_rows        <= '0;
      job_groups      <= '0;
      job_code_count  <= '0;
      job_code_symbol <= '0;
    end else if (accept) begin
      job_rows        <= rows[10:2];
      job_groups      <= cols[13:5];
      job_code_count  <= code_count;
      job_code_symbol <= code_symbol;
    end
  end

  // STATUS EVENTS
  assign status_start  = accept;
  assign status_reject = reject;
  assign status_done   = complete;
  assign status_abort  = stop_abort;
  assign status_error  = stop_error;
  assign status_cause  = reject ? (table_ok ? BAD_DIMS : BAD_TABLE) : error_cause;

  // MAC CYCLES
  // mac_value is the span that a MAC in this cycle gives, counted from the first
  // cycle with any slice multiplying, inclusive. The count is kept in two halves
  // with a registered carry, to keep the incrementer short.
  logic        mac_seen;
  logic        mac_advance;
  logic [15:0] mac_low;
  logic [15:0] mac_high;
  logic        low_full;

  assign mac_update  = busy && (|mac_event);
  assign mac_advance = busy && (mac_seen || (|mac_event));
  assign mac_value   = {mac_high, mac_low};

  always_ff @(posedge clk) begin
    if (!rst_n || accept) begin
      mac_seen <= 1'b0;
      mac_low  <= 16'd1;
      mac_high <= '0;
      low_full <= 1'b0;
    end else if (mac_advance) begin
      mac_seen <= 1'b1;
      mac_low  <= mac_low + 16'd1;
      low_full <= (mac_low == 16'hfffe);
      if (low_full)
        mac_high <= mac_high + 16'd1;
    end
  end

  // IDLE
  always_ff @(posedge clk) begin
    if (!rst_n)
      idle <= 1'b0;
    else
      idle <= !busy_next && stream_empty && tile_idle && drain_empty;
  end

endmodule
