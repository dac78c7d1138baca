// Slice control: job port, reset stage, rounds, errors and the root clock gate's enable.
module slice_ctrl #(
  parameter int LANES = 16
) (
  input  logic         clk,            // gated root clock
  input  logic         clk_free,       // ungated slice clock

  // job port
  input  logic         rst_n,
  input  logic         job_start,
  input  logic         job_abort,
  input  logic [8:0]   job_rows,
  input  logic [8:0]   job_groups,
  input  logic [63:0]  job_code_count,
  input  logic [63:0]  job_code_symbol,
  output logic         job_alive,
  output logic         job_mac,
  output logic         job_done,
  output logic         job_error,
  output logic [2:0]   job_cause,

  // slice reset and emptying
  output logic         slice_rst_n,
  output logic         slice_abort,    // abort or error, seen by both clocks
  output logic         clear,          // reset or slice_abort

  // job values
  output logic [63:0]  code_count,
  output logic [63:0]  code_symbol,

  // fetch
  output logic         fetch_start,
  output logic [16:0]  fetch_chunks,
  input  logic         fetch_busy,
  input  logic         fetch_done,
  input  logic         fetch_error_behind,
  input  logic         fetch_error_segment,

  // rounds
  input  logic         decoders_on_time,
  input  logic         decoders_busy,
  input  logic         round_ending,
  input  logic         round_running,
  input  logic         mac_valid,
  output logic         round_start,
  output logic [7:0]   round_row,
  output logic         round_first_group,
  output logic         round_last_group,
  output logic         round_job_last,
  output logic         next_first_group,

  // back end
  input  logic         tile_present,
  input  logic         back_ready,
  input  logic         back_idle,
  input  logic         back_done,

  // wake source on the ungated side
  input  logic         stream_pending,
  output logic         root_enable
);

  localparam int LANE_BITS  = $clog2(LANES);
  localparam int BLOCK_BITS = $clog2(256 / LANES) + 1;   // holds 256 / LANES

  // RESET STAGE AND PORT FLOPS
  // A start acts one cycle after its port flop, which opens the root gate for
  // it. An abort acts at once on the ungated side, where the result port must
  // fall, and is held one more cycle so the gated side sees it too.
  logic reset_stage;
  logic start_port;
  logic start_pulse;
  logic abort_port;
  logic abort_hold;

  always_ff @(posedge clk_free) begin
    reset_stage <= rst_n;
    job_alive   <= reset_stage;
  end

  always_ff @(posedge clk_free) begin
    if (!reset_stage) begin
      start_port  <= 1'b0;
      start_pulse <= 1'b0;
      abort_port  <= 1'b0;
      abort_hold  <= 1'b0;
    end else begin
      start_port  <= job_start;
      start_pulse <= start_port;
      abort_port  <= job_abort;
      abort_hold  <= abort_port;
    end
  end

  // ERRORS
  // An error empties the slice like an abort. It is held in a register of the
  // gated clock for exactly one gated cycle, and the root gate is kept open for
  // that cycle, so both clocks see it once.
  logic       job_active;
  logic       error_pulse;
  logic [2:0] error_cause;
  logic       error_found;

  assign error_found = job_active & (fetch_error_behind | fetch_error_segment) & ~error_pulse;

  assign slice_rst_n = reset_stage;
  assign slice_abort = abort_port | abort_hold | error_pulse;
  assign clear       = ~reset_stage | slice_abort;

  always_ff @(posedge clk) begin
    if (!reset_stage || abort_port || abort_hold) begin
      error_pulse <= 1'b0;
      error_cause <= '0;
    end else begin
      error_pulse <= error_found;
      if (error_found)
        error_cause <= fetch_error_behind ? 3'd4 : 3'd5;
    end
  end

  // JOB VALUES
  // The job's values are stable from job_start on.
  logic [8:0] rows;
  logic [8:0] groups;
  logic [2:0] start_stage;

  always_ff @(posedge clk) begin
    if (start_pulse) begin
      rows        <= job_rows;
      groups      <= job_groups;
      code_count  <= job_code_count;
      code_symbol <= job_code_symbol;
    end
  end

  // Rows come in whole blocks, so the chunks are blocks times groups times LANES.
  logic [BLOCK_BITS-1:0] blocks;

  assign blocks = BLOCK_BITS'(rows >> LANE_BITS);

  always_ff @(posedge clk)
    fetch_chunks <= 17'(blocks * groups) << LANE_BITS;

  // The stages are cleared by an abort, since an abort up to three cycles
  // after job_start meets the start here and the fetch must not start after it.
  always_ff @(posedge clk) begin
    if (clear)
      start_stage <= '0;
    else
      start_stage <= {start_stage[1:0], start_pulse};
  end

  assign fetch_start = start_stage[2];

  // ROUNDS
  // Rounds run b outer and g inner. A job's first round waits for an idle
  // back end, so that no row of the previous job is still draining.
  logic [8:0]            group;
  logic [BLOCK_BITS-1:0] block;
  logic [BLOCK_BITS-1:0] block_last;
  logic                  rounds_left;
  logic                  first_round;
  logic                  group_last;
  logic                  done_wait;
  logic                  fetch_finished;

  assign block_last = blocks - 1'b1;
  assign group_last = group == groups - 9'd1;

  // The back end's readiness is taken one cycle late. Only a round started
  // here can take it away, and no round is started in the cycle after one.
  logic tile_present_seen;
  logic back_ready_seen;
  logic back_idle_seen;

  always_ff @(posedge clk) begin
    tile_present_seen <= tile_present;
    back_ready_seen   <= back_ready;
    back_idle_seen    <= back_idle;
  end

  assign round_start = job_active & rounds_left & decoders_on_time & tile_present_seen & back_ready_seen
                     & (~first_round | back_idle_seen) & round_ending;

  assign round_row         = 8'(block << LANE_BITS);
  assign round_first_group = group == '0;
  assign round_last_group  = group_last;
  assign round_job_last    = group_last & (block == block_last);
  assign next_first_group  = group == '0;

  always_ff @(posedge clk) begin
    if (start_pulse || clear) begin
      group       <= '0;
      block       <= '0;
      first_round <= 1'b1;
      rounds_left <= ~clear;
    end else if (round_start) begin
      first_round <= 1'b0;
      if (group_last) begin
        group       <= '0;
        block       <= block + 1'b1;
        rounds_left <= block != block_last;
      end else begin
        group <= group + 9'd1;
      end
    end
  end

  // COMPLETION
  // job_done follows the last row's acceptance, and also waits for the fetch
  // to have closed the job's last segment, so that a segment longer than the
  // job is reported before the job ends.
  logic done_pulse;

  // A start that meets an abort was cancelled by it.
  always_ff @(posedge clk) begin
    if (clear) begin
      job_active     <= 1'b0;
      fetch_finished <= 1'b0;
      done_wait      <= 1'b0;
      done_pulse     <= 1'b0;
    end else if (start_pulse) begin
      job_active     <= 1'b1;
      fetch_finished <= 1'b0;
      done_wait      <= 1'b0;
      done_pulse     <= 1'b0;
    end else begin
      done_pulse <= 1'b0;
      if (fetch_done)
        fetch_finished <= 1'b1;
      if (back_done && job_active)
        done_wait <= 1'b1;
      if (job_active && (done_wait || back_done) && (fetch_finished || fetch_done)) begin
        job_active <= 1'b0;
        done_pulse <= 1'b1;
      end
    end
  end

  // OUTPUT FLOPS
  // Pulses of the gated side are passed on only in a cycle whose edge also
  // reaches the gated side, so each leaves exactly once. A job stopped by
  // job_abort in cycle a gives no pulse from a + 1 on: the gated side's pulses
  // can stay high until its edge at the end of a + 2, which the abort opens,
  // so the flops take none while job_abort, abort_port or abort_hold is high.
  logic stopping;

  assign stopping = job_abort | abort_port | abort_hold;

  always_ff @(posedge clk_free) begin
    if (!reset_stage) begin
      job_mac   <= 1'b0;
      job_done  <= 1'b0;
      job_error <= 1'b0;
      job_cause <= '0;
    end else begin
      job_mac   <= mac_valid & root_enable & ~stopping;
      job_done  <= done_pulse & root_enable & ~stopping;
      job_error <= error_pulse & root_enable & ~stopping;
      job_cause <= error_cause;
    end
  end

  // ROOT CLOCK GATE
  // The gate opens for reset, for the job port, for a half beat that is
  // pending, for a round that can start and for work in the pipeline. A job
  // waiting for its stream does not hold it open. Only flops feed the enable,
  // none of the slice's input pins.
  logic round_possible;
  logic round_waiting;

  assign round_possible = job_active & rounds_left & decoders_on_time & tile_present & back_ready
                        & (~first_round | back_idle);

  always_ff @(posedge clk_free)
    round_waiting <= round_possible;

  always_ff @(posedge clk_free) begin
    root_enable <= ~reset_stage
                 | start_port | start_pulse | abort_port | abort_hold | (start_stage != '0)
                 | stream_pending | round_waiting
                 | fetch_busy | decoders_busy | round_running | mac_valid
                 | ~back_idle | error_found | error_pulse | done_pulse
                 | (job_active & (fetch_done | back_done | fetch_error_behind | fetch_error_segment));
  end

endmodule
