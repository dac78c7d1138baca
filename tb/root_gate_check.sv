module root_gate_check #(
  parameter int IDLE_EDGES = 7    // gated edges allowed after the last busy cycle
) (
  input logic clk,
  input logic gated_clk,
  input logic rst_n,
  input logic scan_en,
  input logic strm_valid,
  input logic strm_ready,
  input logic tile_valid,
  input logic res_valid,
  input logic job_start,
  input logic job_abort,
  input logic job_done,
  input logic job_error
);

  // SLICE STATE FROM ITS PORTS
  // A slice holds stream from the first half beat it takes until it is
  // emptied by reset, abort or error, or until a job ends that took no half
  // beat after its start. Beats taken while a job runs may belong to the next
  // job, so that job's end does not count as empty.
  bit              holds_stream = 1'b0;
  bit              fed_since_start = 1'b0;
  bit              busy;
  int unsigned     idle_cycles = 0;
  int unsigned     idle_windows = 0;
  bit              reported = 1'b0;
  longint unsigned gated_edges = 0;
  longint unsigned edges_seen = 0;

  always @(posedge gated_clk)
    gated_edges++;

  // Everything is sampled at the falling edge, where the ports hold the values
  // of the cycle that the next rising edge ends.
  always @(negedge clk) begin
    // gate check for the rising edge just passed
    if (gated_edges != edges_seen && idle_cycles >= IDLE_EDGES && !reported) begin
      gemv_engine_tb.fail($sformatf("%m: the root clock gate passed an edge after %0d idle cycles", idle_cycles));
      reported = 1'b1;
    end
    edges_seen = gated_edges;

    // emptying events
    if (rst_n !== 1'b1 || job_abort !== 1'b0 || job_error !== 1'b0)
      holds_stream = 1'b0;
    if (job_done === 1'b1 && !fed_since_start)
      holds_stream = 1'b0;
    if (job_start !== 1'b0)
      fed_since_start = 1'b0;
    if (strm_valid !== 1'b0 && strm_ready !== 1'b0) begin
      holds_stream    = 1'b1;
      fed_since_start = 1'b1;
    end

    // idle run
    busy = rst_n !== 1'b1 || scan_en !== 1'b0 || holds_stream
        || job_start !== 1'b0 || job_abort !== 1'b0 || job_done !== 1'b0 || job_error !== 1'b0
        || strm_valid !== 1'b0 || tile_valid !== 1'b0 || res_valid !== 1'b0;
    if (busy) begin
      idle_cycles = 0;
      reported    = 1'b0;
    end else begin
      idle_cycles++;
      if (idle_cycles == IDLE_EDGES)
        idle_windows++;
    end
  end

  // A slice that was never idle long enough fails, so that the check cannot pass unexercised.
  final
    if (idle_windows == 0)
      $error("%m: no idle window of %0d cycles, so the root clock gate was never checked", IDLE_EDGES);

endmodule

bind gemv_slice root_gate_check u_root_gate_check (
  .clk        (clk),
  .gated_clk  (u_root_gate.gated_clk),
  .rst_n      (rst_n),
  .scan_en    (scan_en),
  .strm_valid (strm_valid),
  .strm_ready (strm_ready),
  .tile_valid (tile_valid),
  .res_valid  (res_valid),
  .job_start  (job_start),
  .job_abort  (job_abort),
  .job_done   (job_done),
  .job_error  (job_error)
);
