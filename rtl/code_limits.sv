// Per-length decode limits and symbol offsets of the job's canonical code.
module code_limits (
  input  logic        clk,
  input  logic [63:0] code_count,   // byte L-1 is count[L]
  output logic [71:0] code_limit,   // 9 bits per length, left-justified to 8 bits
  output logic [31:0] code_offset   // nibble L-1 is base[L] - first[L], modulo 16
);

  // LIMITS
  // The limit of length L is the sum over i <= L of count[i] << (8 - i), so a
  // peeked byte below it has a code of length L or shorter. The sums are
  // formed over three cycles: lengths 1 to 4, then 5 to 8, then the offsets.
  // The counts are stable for the whole job, long before the first decode.
  function automatic logic [9:0] weight(input logic [63:0] counts, input int length);
    return 10'(counts[8*(length-1) +: 8]) << (8 - length);
  endfunction

  function automatic logic [8:0] saturate(input logic [9:0] sum);
    return (sum > 10'd256) ? 9'd256 : sum[8:0];
  endfunction

  logic [63:0] count_q;
  logic [9:0]  low_sum  [1:4];
  logic [3:0]  low_base [1:5];

  always_ff @(posedge clk) begin
    logic [9:0] sum;
    logic [3:0] base;
    sum  = '0;
    base = '0;
    for (int length = 1; length <= 4; length++) begin
      low_base[length] <= base;
      sum  = sum + weight(code_count, length);
      base = base + code_count[8*(length-1) +: 4];
      low_sum[length] <= sum;
    end
    low_base[5] <= base;
    count_q     <= code_count;
  end

  logic [8:0] limit_q [1:8];
  logic [3:0] base_q  [1:8];

  always_ff @(posedge clk) begin
    logic [9:0] sum;
    logic [3:0] base;
    for (int length = 1; length <= 4; length++) begin
      limit_q[length] <= saturate(low_sum[length]);
      base_q[length]  <= low_base[length];
    end
    sum  = low_sum[4];
    base = low_base[5];
    for (int length = 5; length <= 8; length++) begin
      base_q[length] <= base;
      sum  = sum + weight(count_q, length);
      base = base + count_q[8*(length-1) +: 4];
      limit_q[length] <= saturate(sum);
    end
  end

  // OFFSETS
  // first[L] is the limit of length L-1 shifted down to L bits.
  always_ff @(posedge clk) begin
    for (int length = 1; length <= 8; length++) begin
      logic [3:0] first;
      first = (length == 1) ? 4'd0 : 4'(limit_q[length-1] >> (8 - length));
      code_limit[9*(length-1) +: 9]  <= limit_q[length];
      code_offset[4*(length-1) +: 4] <= base_q[length] - first;
    end
  end

endmodule
