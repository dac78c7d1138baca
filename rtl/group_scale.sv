// Chunk sums times the chunk's BF16 scale into FP32, aligned to the accumulator's read slots.
module group_scale (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          job_abort,

  // chunk sums from the MAC array
  input  logic          sum_valid,
  input  logic [67:0]   sum_data,
  input  logic [7:0]    sum_row,
  input  logic [15:0]   sum_scale,
  input  logic          sum_first_group,
  input  logic          sum_last_group,
  input  logic          sum_job_last,
  input  logic          mac_busy,

  // chunk towards the accumulator, product three cycles after the chunk
  output logic          chunk_valid,
  output logic [7:0]    chunk_row,
  output logic          chunk_first_group,
  output logic          chunk_last_group,
  output logic          chunk_job_last,
  output logic [127:0]  product_data,      // token t FP32 in bits 32t+31:32t
  output logic          scale_busy
);

  // SLOT ALIGNMENT
  // Chunks leave only in cycles of even slot parity, so every accumulator read
  // falls in an odd cycle and every write, seven cycles later, in an even one.
  // A sum that arrives in an odd cycle waits one cycle here.
  logic        odd_slot;
  logic        hold_valid;
  logic [67:0] hold_data;
  logic [7:0]  hold_row;
  logic [15:0] hold_scale;
  logic        hold_first_group;
  logic        hold_last_group;
  logic        hold_job_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_slot   <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      odd_slot   <= ~odd_slot;
      hold_valid <= sum_valid & odd_slot & ~job_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      hold_data        <= sum_data;
      hold_row         <= sum_row;
      hold_scale       <= sum_scale;
      hold_first_group <= sum_first_group;
      hold_last_group  <= sum_last_group;
      hold_job_last    <= sum_job_last;
    end
  end

  logic [67:0] chunk_data;
  logic [15:0] chunk_scale;

  assign chunk_valid       = (hold_valid | (sum_valid & ~odd_slot)) & ~job_abort;
  assign chunk_data        = hold_valid ? hold_data        : sum_data;
  assign chunk_row         = hold_valid ? hold_row         : sum_row;
  assign chunk_scale       = hold_valid ? hold_scale       : sum_scale;
  assign chunk_first_group = hold_valid ? hold_first_group : sum_first_group;
  assign chunk_last_group  = hold_valid ? hold_last_group  : sum_last_group;
  assign chunk_job_last    = hold_valid ? hold_job_last    : sum_job_last;

  // STAGE 1: MAGNITUDES AND SCALE CLASS
  // A zero exponent field reads as a zero of the scale's sign.
  logic [2:0]  stage_valid;
  logic [15:0] s1_magnitude [4];
  logic [3:0]  s1_sign;
  logic [3:0]  s1_sum_zero;
  logic [7:0]  s1_exponent;
  logic [7:0]  s1_mantissa;
  logic        s1_scale_zero;
  logic        s1_scale_inf;
  logic        s1_scale_nan;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      logic [16:0] value;
      logic [16:0] magnitude;
      value           = chunk_data[17*t +: 17];
      magnitude       = value[16] ? -value : value;
      s1_magnitude[t] <= magnitude[15:0];
      s1_sign[t]      <= value[16] ^ chunk_scale[15];
      s1_sum_zero[t]  <= value == 17'd0;
    end
    s1_exponent   <= chunk_scale[14:7];
    s1_mantissa   <= {1'b1, chunk_scale[6:0]};
    s1_scale_zero <= chunk_scale[14:7] == 8'd0;
    s1_scale_inf  <= (chunk_scale[14:7] == 8'hff) && (chunk_scale[6:0] == 7'd0);
    s1_scale_nan  <= (chunk_scale[14:7] == 8'hff) && (chunk_scale[6:0] != 7'd0);
  end

  // STAGE 2: MULTIPLY
  // The magnitude is at most 2^15 and the significand below 2^8, so the
  // product is exact in 23 bits and never needs rounding.
  logic [22:0] s2_product [4];
  logic [3:0]  s2_sign;
  logic [3:0]  s2_zero;
  logic [3:0]  s2_nan;
  logic [3:0]  s2_inf;
  logic [7:0]  s2_exponent;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      logic [23:0] product;
      product       = {8'd0, s1_magnitude[t]} * {16'd0, s1_mantissa};
      s2_product[t] <= product[22:0];
      s2_sign[t]    <= s1_sign[t];
      s2_zero[t]    <= s1_sum_zero[t] | s1_scale_zero;
      s2_nan[t]     <= s1_scale_nan | (s1_scale_inf & s1_sum_zero[t]);
      s2_inf[t]     <= s1_scale_inf & ~s1_sum_zero[t];
    end
    s2_exponent <= s1_exponent;
  end

  // STAGE 3: NORMALIZE AND PACK
  // The leading one is at bit 7 or above, so the biased exponent
  // e + 15 - leading zeros is never below 1 and only overflow needs a check.
  logic [31:0] packed_product [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic [3:0]  leading_zeros;
      logic [22:0] normal;
      logic [8:0]  exponent;
      leading_zeros = 4'd0;
      for (int i = 7; i <= 22; i++)
        if (s2_product[t][i])
          leading_zeros = 4'(22 - i);
      normal   = s2_product[t] << leading_zeros;
      exponent = {1'b0, s2_exponent} + 9'd15 - {5'd0, leading_zeros};
      if (s2_nan[t])
        packed_product[t] = 32'h7fc0_0000;
      else if (s2_inf[t])
        packed_product[t] = {s2_sign[t], 8'hff, 23'd0};
      else if (s2_zero[t])
        packed_product[t] = {s2_sign[t], 31'd0};
      else if (exponent >= 9'd255)
        packed_product[t] = {s2_sign[t], 8'hff, 23'd0};
      else
        packed_product[t] = {s2_sign[t], exponent[7:0], normal[21:0], 1'b0};
    end
  end

  always_ff @(posedge clk)
    for (int t = 0; t < 4; t++)
      product_data[32*t +: 32] <= packed_product[t];

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n || job_abort)
      stage_valid <= 3'd0;
    else
      stage_valid <= {stage_valid[1:0], chunk_valid};
  end

  assign scale_busy = mac_busy | hold_valid | (|stage_valid);

endmodule
