// Eight activation banks with the load port and the tile read port.
module act_banks (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          port_open,
  input  logic          busy_next,       // a job runs from the next cycle
  input  logic          job_start,
  input  logic          flush,
  input  logic [13:0]   cols,

  // ACTIVATION LOAD
  input  logic [127:0]  a_data,
  input  logic          a_valid,
  output logic          a_ready,
  output logic          load_pending,

  // TILE READ
  input  logic [7:0]    read_bank,       // one-hot, bank i at read_addr
  input  logic [7:0]    read_addr,
  output logic [127:0]  read_data,       // two cycles after the read
  output logic          read_valid
);

  // LOAD POINTER
  // Word w goes to bank w mod 8 at address w div 8. The last word is K/4 - 1
  // for a valid K and 2,047 otherwise. It is registered, so it follows a COLS
  // write one cycle late, which no register access can tell apart.
  logic        ready_q;
  logic        accept;
  logic [10:0] pointer;
  logic [10:0] last_word;
  logic        cols_valid;

  assign a_ready    = ready_q && port_open;
  assign accept     = a_valid && a_ready;
  assign cols_valid = (cols[4:0] == 5'd0) && (cols != 14'd0) && (cols <= 14'd8192);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q   <= 1'b0;
      pointer   <= '0;
      last_word <= 11'd2047;
    end else begin
      ready_q   <= !busy_next;
      last_word <= cols_valid ? 11'(cols[13:2] - 12'd1) : 11'd2047;
      if (job_start)
        pointer <= '0;
      else if (accept)
        pointer <= (pointer == last_word) ? 11'd0 : pointer + 11'd1;
    end
  end

  // LOAD STAGE
  // Each row of four banks gets its own copy of the write address and data,
  // so that no net spans both rows.
  logic         load_valid;
  logic [7:0]   load_bank;
  logic [7:0]   load_addr [2];
  logic [127:0] load_data [2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      load_valid <= 1'b0;
    else
      load_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      load_bank <= 8'b0000_0001 << pointer[2:0];
      for (int row = 0; row < 2; row++) begin
        load_addr[row] <= pointer[10:3];
        load_data[row] <= a_data;
      end
    end
  end

  assign load_pending = load_valid;

  // BANKS
  // Every read word is registered straight out of its macro, and only in the
  // cycle after the read, because the macro output is unknown otherwise.
  logic [7:0]   read_stage1;
  logic [7:0]   read_stage2;
  logic [127:0] bank_word [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic         write;
    logic         enable;
    logic         bank_clk;
    logic [127:0] rdata;

    assign write  = load_valid && load_bank[bank];
    assign enable = write || read_bank[bank];

    clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    sram_256x128 u_sram (
      .clk   (bank_clk),
      .enable(enable),
      .write (write),
      .addr  (write ? load_addr[bank / 4] : read_addr),
      .wdata (load_data[bank / 4]),
      .rdata (rdata)
    );

    always_ff @(posedge clk) begin
      if (read_stage1[bank])
        bank_word[bank] <= rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_stage1 <= '0;
      read_stage2 <= '0;
    end else begin
      read_stage1 <= read_bank;
      read_stage2 <= read_stage1;
    end
  end

  always_comb begin
    read_data = '0;
    for (int bank = 0; bank < 8; bank++)
      if (read_stage2[bank])
        read_data = read_data | bank_word[bank];
  end

  assign read_valid = |read_stage2;

endmodule
