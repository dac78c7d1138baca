// Crossbar from the decoders' row-parallel chunk buffers into the k-parallel MAC lanes, one part a cycle.
module lane_crossbar #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 clear,

  // round to run, taken with round_start
  input  logic                 round_start,
  input  logic [7:0]           round_row,          // local row of decoder 0
  input  logic                 round_first_group,
  input  logic                 round_last_group,
  input  logic                 round_job_last,
  output logic                 round_ending,       // no round, or the last part of one, in this cycle
  output logic                 round_running,

  // decoder chunk buffers
  input  logic [128*LANES-1:0] buffer_symbols,
  input  logic [16*LANES-1:0]  buffer_scale,
  output logic [LANES-1:0]     buffer_release,

  // parts towards the back end
  output logic                 mac_valid,
  output logic [4*LANES-1:0]   mac_weights,
  output logic [1:0]           mac_part,
  output logic [7:0]           mac_row,
  output logic [15:0]          mac_scale,
  output logic                 mac_first_group,
  output logic                 mac_last_group,
  output logic                 mac_round_last,
  output logic                 mac_job_last
);

  localparam int PARTS = 32 / LANES;

  // ROUND SEQUENCE
  // lane_hot names the decoder read in this cycle and part its part.
  logic             running;
  logic [LANES-1:0] lane_hot;
  logic [1:0]       part;
  logic [7:0]       row;
  logic             first_group;
  logic             last_group;
  logic             job_last;
  logic             part_last;
  logic             round_last;

  assign part_last    = part == 2'(PARTS - 1);
  assign round_last   = running & part_last & lane_hot[LANES-1];
  assign round_ending  = ~running | round_last;
  assign round_running = running;

  always_ff @(posedge clk) begin
    if (clear) begin
      running  <= 1'b0;
      lane_hot <= '0;
      part     <= '0;
    end else if (round_start && (!running || round_last)) begin
      running  <= 1'b1;
      lane_hot <= LANES'(1);
      part     <= '0;
    end else if (running) begin
      running <= ~round_last;
      part    <= part_last ? 2'd0 : part + 2'd1;
      if (part_last)
        lane_hot <= {lane_hot[LANES-2:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (round_start && (!running || round_last)) begin
      row         <= round_row;
      first_group <= round_first_group;
      last_group  <= round_last_group;
      job_last    <= round_job_last;
    end else if (running && part_last) begin
      row <= row + 8'd1;
    end
  end

  // A decoder's slot is released with its last part, so it refills while
  // the rest of the round runs.
  assign buffer_release = (running && part_last) ? lane_hot : '0;

  // LANE SELECT
  logic [127:0] chunk_symbols;
  logic [15:0]  chunk_scale;

  always_comb begin
    chunk_symbols = '0;
    chunk_scale   = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      chunk_symbols = chunk_symbols | ({128{lane_hot[lane]}} & buffer_symbols[128*lane +: 128]);
      chunk_scale   = chunk_scale | ({16{lane_hot[lane]}} & buffer_scale[16*lane +: 16]);
    end
  end

  // PART REGISTERS
  always_ff @(posedge clk) begin
    if (clear)
      mac_valid <= 1'b0;
    else
      mac_valid <= running;
  end

  always_ff @(posedge clk) begin
    if (running) begin
      mac_weights     <= chunk_symbols[4*LANES*part +: 4*LANES];
      mac_part        <= part;
      mac_row         <= row;
      mac_scale       <= chunk_scale;
      mac_first_group <= first_group;
      mac_last_group  <= last_group;
      mac_round_last  <= round_last;
      mac_job_last    <= round_last & job_last;
    end
  end

endmodule
