// Five-stage FP32 adder with round to nearest even, flush to zero and one canonical NaN.
module fp32_adder (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum       // five cycles after a and b
);

  // STAGE 1: ORDER BY MAGNITUDE
  // A zero exponent field reads as zero, so its fraction is dropped from
  // the compare and the significand.
  logic        a_zero;
  logic        b_zero;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        a_larger;

  assign a_zero      = a[30:23] == 8'd0;
  assign b_zero      = b[30:23] == 8'd0;
  assign a_nan       = (a[30:23] == 8'hff) && (a[22:0] != 23'd0);
  assign b_nan       = (b[30:23] == 8'hff) && (b[22:0] != 23'd0);
  assign a_inf       = (a[30:23] == 8'hff) && (a[22:0] == 23'd0);
  assign b_inf       = (b[30:23] == 8'hff) && (b[22:0] == 23'd0);
  assign a_magnitude = a_zero ? 31'd0 : a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b[30:0];
  assign a_larger    = a_magnitude >= b_magnitude;

  logic [7:0] a_minus_b;
  logic [7:0] b_minus_a;

  assign a_minus_b = a[30:23] - b[30:23];
  assign b_minus_a = b[30:23] - a[30:23];

  logic        s1_sign;
  logic [7:0]  s1_exponent;
  logic [23:0] s1_large;
  logic [23:0] s1_small;
  logic [7:0]  s1_distance;
  logic        s1_subtract;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;

  always_ff @(posedge clk) begin
    s1_sign     <= a_larger ? a[31] : b[31];
    s1_exponent <= a_larger ? a[30:23] : b[30:23];
    s1_large    <= a_larger ? {~a_zero, a[22:0] & {23{~a_zero}}} : {~b_zero, b[22:0] & {23{~b_zero}}};
    s1_small    <= a_larger ? {~b_zero, b[22:0] & {23{~b_zero}}} : {~a_zero, a[22:0] & {23{~a_zero}}};
    s1_distance <= a_larger ? a_minus_b : b_minus_a;
    s1_subtract <= a[31] ^ b[31];
    s1_nan      <= a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]));
    s1_inf      <= a_inf | b_inf;
    s1_inf_sign <= a_inf ? a[31] : b[31];
  end

  // STAGE 2: ALIGN
  // The smaller significand lands in a 27-bit frame with guard, round and
  // sticky bits below it. For a subtraction it is inverted here already, so
  // that the next stage is a plain add with carry in.
  logic [58:0] shifted;
  logic [26:0] aligned;

  assign shifted = {s1_small, 35'd0} >> s1_distance[4:0];

  always_comb begin
    if (s1_distance >= 8'd32)
      aligned = {26'd0, |s1_small};
    else
      aligned = {shifted[58:33], shifted[32] | (|shifted[31:0])};
  end

  logic        s2_sign;
  logic [7:0]  s2_exponent;
  logic [23:0] s2_large;
  logic [27:0] s2_addend;
  logic        s2_subtract;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;

  always_ff @(posedge clk) begin
    s2_sign     <= s1_sign;
    s2_exponent <= s1_exponent;
    s2_large    <= s1_large;
    s2_addend   <= s1_subtract ? {1'b1, ~aligned} : {1'b0, aligned};
    s2_subtract <= s1_subtract;
    s2_nan      <= s1_nan;
    s2_inf      <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
  end

  // STAGE 3: ADD
  logic [27:0] total;

  assign total = {1'b0, s2_large, 3'd0} + s2_addend + {27'd0, s2_subtract};

  logic        s3_sign;
  logic [7:0]  s3_exponent;
  logic [27:0] s3_total;
  logic        s3_subtract;
  logic        s3_nan;
  logic        s3_inf;
  logic        s3_inf_sign;

  always_ff @(posedge clk) begin
    s3_sign     <= s2_sign;
    s3_exponent <= s2_exponent;
    s3_total    <= total;
    s3_subtract <= s2_subtract;
    s3_nan      <= s2_nan;
    s3_inf      <= s2_inf;
    s3_inf_sign <= s2_inf_sign;
  end

  // STAGE 4: NORMALIZE
  logic [4:0]  leading_zeros;
  logic [26:0] normal;
  logic [9:0]  normal_exponent;

  always_comb begin
    leading_zeros = 5'd0;
    for (int i = 0; i <= 26; i++)
      if (s3_total[i])
        leading_zeros = 5'(26 - i);
  end

  always_comb begin
    if (s3_total[27]) begin
      normal          = {s3_total[27:2], s3_total[1] | s3_total[0]};
      normal_exponent = {2'b00, s3_exponent} + 10'd1;
    end else begin
      normal          = s3_total[26:0] << leading_zeros;
      normal_exponent = {2'b00, s3_exponent} - {5'd0, leading_zeros};
    end
  end

  logic        s4_sign;
  logic [26:0] s4_normal;
  logic [9:0]  s4_exponent;
  logic        s4_zero;
  logic        s4_subtract;
  logic        s4_nan;
  logic        s4_inf;
  logic        s4_inf_sign;

  always_ff @(posedge clk) begin
    s4_sign     <= s3_sign;
    s4_normal   <= normal;
    s4_exponent <= normal_exponent;
    s4_zero     <= s3_total == 28'd0;
    s4_subtract <= s3_subtract;
    s4_nan      <= s3_nan;
    s4_inf      <= s3_inf;
    s4_inf_sign <= s3_inf_sign;
  end

  // STAGE 5: ROUND AND PACK
  // The flush looks at the exponent before rounding, because the rule is on
  // the exact value.
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  final_exponent;
  logic [31:0] packed_sum;

  assign round_up       = s4_normal[2] & (s4_normal[1] | s4_normal[0] | s4_normal[3]);
  assign rounded        = {1'b0, s4_normal[26:3]} + {24'd0, round_up};
  assign final_exponent = s4_exponent + {9'd0, rounded[24]};

  always_comb begin
    if (s4_nan)
      packed_sum = 32'h7fc0_0000;
    else if (s4_inf)
      packed_sum = {s4_inf_sign, 8'hff, 23'd0};
    else if (s4_zero)
      packed_sum = {s4_sign & ~s4_subtract, 31'd0};
    else if (s4_exponent[9] || s4_exponent == 10'd0)
      packed_sum = {s4_sign, 31'd0};
    else if (final_exponent >= 10'd255)
      packed_sum = {s4_sign, 8'hff, 23'd0};
    else
      packed_sum = {s4_sign, final_exponent[7:0], rounded[22:0]};
  end

  always_ff @(posedge clk)
    sum <= packed_sum;

endmodule
