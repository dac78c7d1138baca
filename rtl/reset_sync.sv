// Synchronous release and assertion of an asynchronous active-low reset pin.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  // ASAP7 scan flops have no asynchronous reset, so the pin is sampled like any asynchronous input
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  assign sync_rst_n = stage2;

endmodule
