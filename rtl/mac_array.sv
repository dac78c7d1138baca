// INT4 x INT8 multiply-accumulate lanes summing each chunk exactly for four tokens.
module mac_array #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  job_abort,

  // parts from the front end
  input  logic                  mac_valid,
  input  logic [4*LANES-1:0]    mac_weights,
  input  logic [1:0]            mac_part,
  input  logic [7:0]            mac_row,
  input  logic [15:0]           mac_scale,
  input  logic                  mac_first_group,
  input  logic                  mac_last_group,
  input  logic                  mac_job_last,
  input  logic [32*LANES-1:0]   act_data,

  // chunk sums, token t in bits 17t+16:17t
  output logic                  sum_valid,
  output logic [67:0]           sum_data,
  output logic [7:0]            sum_row,
  output logic [15:0]           sum_scale,
  output logic                  sum_first_group,
  output logic                  sum_last_group,
  output logic                  sum_job_last,
  output logic                  mac_busy
);

  localparam int PARTS = 32 / LANES;
  localparam int PAIRS = LANES / 2;

  // INPUT STAGE
  logic                 in_valid;
  logic [4*LANES-1:0]   in_weights;
  logic [32*LANES-1:0]  in_act;
  logic [1:0]           in_part;
  logic [7:0]           in_row;
  logic [15:0]          in_scale;
  logic [2:0]           in_flags;     // first group, last group, job last

  always_ff @(posedge clk) begin
    if (!rst_n || job_abort)
      in_valid <= 1'b0;
    else
      in_valid <= mac_valid;
  end

  always_ff @(posedge clk) begin
    if (mac_valid) begin
      in_weights <= mac_weights;
      in_act     <= act_data;
      in_part    <= mac_part;
      in_row     <= mac_row;
      in_scale   <= mac_scale;
      in_flags   <= {mac_first_group, mac_last_group, mac_job_last};
    end
  end

  // PRODUCTS AND PAIR SUMS
  logic signed [12:0] pair_sum [4][PAIRS];

  always_comb begin
    for (int t = 0; t < 4; t++)
      for (int q = 0; q < PAIRS; q++) begin
        pair_sum[t][q] = 13'sd0;
        for (int l = 2*q; l < 2*q + 2; l++) begin
          logic signed [11:0] product;
          product = $signed(in_weights[4*l +: 4]) * $signed(in_act[32*l + 8*t +: 8]);
          pair_sum[t][q] = pair_sum[t][q] + 13'(product);
        end
      end
  end

  logic                 pair_valid;
  logic [4*PAIRS*13-1:0] pair_q;        // token t, pair q at 13*(PAIRS*t + q)
  logic [1:0]           pair_part;
  logic [7:0]           pair_row;
  logic [15:0]          pair_scale;
  logic [2:0]           pair_flags;

  always_ff @(posedge clk) begin
    if (!rst_n || job_abort)
      pair_valid <= 1'b0;
    else
      pair_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int t = 0; t < 4; t++)
        for (int q = 0; q < PAIRS; q++)
          pair_q[13*(PAIRS*t + q) +: 13] <= pair_sum[t][q];
      pair_part  <= in_part;
      pair_row   <= in_row;
      pair_scale <= in_scale;
      pair_flags <= in_flags;
    end
  end

  // CHUNK SUM
  // The first part of a chunk starts the sum afresh, so no clear is needed
  // between chunks or jobs.
  logic signed [16:0] chunk_sum [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      chunk_sum[t] = (pair_part == 2'd0) ? 17'sd0 : signed'(sum_data[17*t +: 17]);
      for (int q = 0; q < PAIRS; q++)
        chunk_sum[t] = chunk_sum[t] + 17'(signed'(pair_q[13*(PAIRS*t + q) +: 13]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_abort)
      sum_valid <= 1'b0;
    else
      sum_valid <= pair_valid && (pair_part == 2'(PARTS - 1));
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      for (int t = 0; t < 4; t++)
        sum_data[17*t +: 17] <= chunk_sum[t];
      sum_row         <= pair_row;
      sum_scale       <= pair_scale;
      sum_first_group <= pair_flags[2];
      sum_last_group  <= pair_flags[1];
      sum_job_last    <= pair_flags[0];
    end
  end

  assign mac_busy = in_valid | pair_valid | sum_valid;

endmodule
