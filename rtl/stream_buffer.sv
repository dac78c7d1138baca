// Ping-pong payload buffer of two 256 x 128 SRAMs, one read and one write a cycle with reads first.
module stream_buffer (
  input  logic         clk,

  // reads, data two cycles after the request
  input  logic         read_enable,
  input  logic         read_half,
  input  logic [7:0]   read_addr,
  output logic [127:0] read_data,

  // writes, taken when write_ready is high
  input  logic         write_valid,
  input  logic         write_half,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,
  output logic         write_ready
);

  assign write_ready = ~(read_enable & (read_half == write_half));

  // MACROS
  // Read data is registered straight at each macro output and used only in
  // the cycle after a read, since a macro that was not enabled drives X.
  logic [127:0] macro_data   [2];
  logic [127:0] landing_data [2];
  logic [1:0]   landing_load;
  logic         landing_half;

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic       reading;
    logic       writing;
    logic [7:0] addr;

    assign reading = read_enable & (read_half == half[0]);
    assign writing = write_valid & (write_half == half[0]) & ~reading;
    assign addr    = reading ? read_addr : write_addr;

    sram_256x128 u_sram (
      .clk    (clk),
      .enable (reading | writing),
      .write  (writing),
      .addr   (addr),
      .wdata  (write_data),
      .rdata  (macro_data[half])
    );

    always_ff @(posedge clk)
      landing_load[half] <= reading;

    always_ff @(posedge clk)
      if (landing_load[half])
        landing_data[half] <= macro_data[half];
  end

  always_ff @(posedge clk)
    if (|landing_load)
      landing_half <= landing_load[1];

  assign read_data = landing_data[landing_half];

endmodule
