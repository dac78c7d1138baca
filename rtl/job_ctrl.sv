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
  logic [10:0] count_sum;
  logic [16:0] code_space;
  logic        dims_ok;

  always_ff @(posedge clk) begin
    logic [10:0] sum;
    logic [16:0] space;
    sum   = '0;
    space = '0;
    for (int length = 1; length <= 8; length++) begin
      sum   = sum + 11'(code_count[8*(length-1) +: 8]);
      space = space + (17'(code_count[8*(length-1) +: 8]) << (8 - length));
    end
    count_sum  <= sum;
    code_space <= space;
    dims_ok    <= (rows[5:0] == 6'd0) && (rows != 11'd0) && (rows <= 11'd1024)
               && (cols[4:0] == 5'd0) && (cols != 14'd0) && (cols <= 14'd8192);
  end

  // START is taken one cycle after the write, so that an ABORT in the same write
  // has already ended the running job.
  logic start_wait;
  logic table_ok;
  logic accept;
  logic reject;

  assign table_ok = (count_sum == 11'd16) && (code_space == 17'd256);
  assign accept   = start_wait && !busy && table_ok && dims_ok;
  assign reject   = start_wait && !busy && !(table_ok && dims_ok);

  // STOP AND COMPLETION
  logic [3:0] done_seen;
  logic       last_seen;
  logic       stop_abort;
  logic       stop_error;
  logic       complete;
  logic [2:0] error_cause;

  always_comb begin
    error_cause = stream_cause;
    for (int slice = 3; slice >= 0; slice--)
      if (slice_error[slice])
        error_cause = slice_cause[3*slice +: 3];
  end

  assign stop_abort = busy && ctrl_abort;
  assign stop_error = busy && !ctrl_abort && ((|slice_error) || stream_error);
  assign complete   = busy && !ctrl_abort && !stop_error
                   && (&(done_seen | slice_done)) && (last_seen || drain_last);

  assign busy_next = accept || (busy && !stop_abort && !stop_error && !complete);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_wait  <= 1'b0;
      busy        <= 1'b0;
      start_pulse <= 1'b0;
      abort_pulse <= 1'b0;
      done_seen   <= '0;
      last_seen   <= 1'b0;
    end else begin
      start_wait  <= ctrl_start;
      busy        <= busy_next;
      start_pulse <= accept;
      abort_pulse <= stop_abort || stop_error;
      if (accept) begin
        done_seen <= '0;
        last_seen <= 1'b0;
      end else begin
        done_seen <= done_seen | slice_done;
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
  // The span counts from the first cycle with any slice multiplying, inclusive.
  logic        mac_seen;
  logic [31:0] mac_span;

  assign mac_value  = mac_seen ? mac_span + 32'd1 : 32'd1;
  assign mac_update = busy && (|slice_mac);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_seen <= 1'b0;
      mac_span <= '0;
    end else if (accept) begin
      mac_seen <= 1'b0;
      mac_span <= '0;
    end else if (busy && (mac_seen || (|slice_mac))) begin
      mac_seen <= 1'b1;
      mac_span <= mac_value;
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
