// Activation tile broadcast from the banks to every slice, one tile a round.
module tile_broadcast #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         job_start,
  input  logic         flush,
  input  logic [8:0]   job_rows,         // M / 4
  input  logic [8:0]   job_groups,       // K / 32

  // BANK READ
  input  logic         load_pending,
  output logic [7:0]   read_bank,
  output logic [7:0]   read_addr,
  input  logic [127:0] read_data,
  input  logic         read_valid,

  // SLICE TILE PORT
  input  logic [3:0]   tile_ready,
  output logic         tile_valid,
  output logic [127:0] tile_data,

  output logic         idle
);

  // The first beat reaches the port FIRST_BEAT cycles after the tile is
  // started, and tile_ready counts again only from 3 cycles after the last
  // beat, seen one cycle late through its port register.
  localparam int FIRST_BEAT = 4;
  localparam int HOLDOFF    = FIRST_BEAT + 7 + 3;

  localparam int BLOCK_SHIFT = $clog2(LANES);

  // PORT REGISTERS
  logic [3:0] ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= '0;
    else
      ready_q <= tile_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      tile_valid <= 1'b0;
    else
      tile_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    if (read_valid)
      tile_data <= read_data;
  end

  // ROUNDS
  // Tiles follow the rounds in the order block, then group.
  logic       running;
  logic [4:0] block;
  logic [7:0] group;
  logic [4:0] last_block;
  logic [7:0] last_group;
  logic [3:0] seen;
  logic [3:0] holdoff;
  logic       sending;
  logic       start_tile;

  assign last_block = 5'((job_rows >> BLOCK_SHIFT) - 9'd1);
  assign last_group = 8'(job_groups - 9'd1);
  assign sending    = |read_bank;
  assign start_tile = running && !sending && (seen == 4'b1111) && (holdoff == 4'd0) && !load_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      running   <= 1'b0;
      block     <= '0;
      group     <= '0;
      seen      <= '0;
      holdoff   <= '0;
      read_bank <= '0;
    end else if (job_start) begin
      running   <= 1'b1;
      block     <= '0;
      group     <= '0;
      seen      <= '0;
      holdoff   <= '0;
      read_bank <= '0;
    end else begin
      read_bank <= read_bank << 1;

      if (holdoff != 4'd0)
        holdoff <= holdoff - 4'd1;

      if (start_tile) begin
        read_bank <= 8'b0000_0001;
        seen      <= '0;
        holdoff   <= 4'(HOLDOFF);
        if (group == last_group) begin
          group <= '0;
          block <= block + 5'd1;
          if (block == last_block)
            running <= 1'b0;
        end else begin
          group <= group + 8'd1;
        end
      end else if (holdoff == 4'd0) begin
        seen <= seen | ready_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_tile)
      read_addr <= group;
  end

  assign idle = !running && !sending && !read_valid && !tile_valid;

endmodule
