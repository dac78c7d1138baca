// Behavioural model of the 256 x 128 SRAM macro: plain writes, read data one cycle after a read and unknown after a write or an idle cycle.
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input       [7:0]   addr_in,
  input               we_in,
  input       [127:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      // Read data is X after a write, because the macro's Liberty view gives it no value.
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out       <= {128{1'bx}};
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
