// Double activation tile loaded from the tile broadcast and read one part at a time by the MAC array.
module activation_tile #(
  parameter int LANES = 16
) (
  input  logic                  clk,        // gated root clock
  input  logic                  clk_free,   // ungated slice clock
  input  logic                  rst_n,
  input  logic                  job_abort,
  input  logic                  scan_en,

  // tile broadcast
  input  logic                  tile_valid,
  input  logic [127:0]          tile_data,
  output logic                  tile_ready,

  // parts from the front end
  input  logic                  mac_valid,
  input  logic [1:0]            mac_part,
  input  logic                  mac_round_last,
  output logic                  tile_present,

  // activations of the presented part, lane l token t in bits 32l+8t+7:32l+8t
  output logic [32*LANES-1:0]   act_data
);

  // ROUND SLOT
  // The slot of the running or next round lives on the gated clock, so it
  // counts every part exactly once. An abort leaves it alone and moves the
  // load side to it instead, which works whether or not the root gate is open.
  logic use_slot;
  logic round_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      use_slot   <= 1'b0;
      round_open <= 1'b0;
    end else if (job_abort) begin
      round_open <= 1'b0;
    end else if (mac_valid) begin
      use_slot   <= use_slot ^ mac_round_last;
      round_open <= ~mac_round_last;
    end
  end

  // BEAT INPUT
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_clk;

  always_ff @(posedge clk_free) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= tile_valid & ~job_abort;
  end

  clock_gate u_beat_gate (
    .clk       (clk_free),
    .enable    (tile_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk)
    beat_data <= tile_data;

  // LOAD AND RELEASE
  // A slot is released one free-clock cycle after its round's last part has
  // moved use_slot past it.
  logic [2:0] beat_count;
  logic       loading;
  logic       load_slot;
  logic       release_slot;
  logic [1:0] full;
  logic       release_pending;
  logic       last_beat;

  assign release_pending = use_slot != release_slot;
  assign last_beat       = beat_valid && (beat_count == 3'd7);

  logic [1:0] full_next;
  logic       loading_next;
  logic       load_slot_next;

  always_comb begin
    full_next      = full;
    loading_next   = loading;
    load_slot_next = load_slot;
    if (release_pending)
      full_next[release_slot] = 1'b0;
    if (beat_valid)
      loading_next = ~last_beat;
    if (last_beat) begin
      full_next[load_slot] = 1'b1;
      load_slot_next       = ~load_slot;
    end
  end

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      beat_count   <= 3'd0;
      loading      <= 1'b0;
      load_slot    <= 1'b0;
      release_slot <= 1'b0;
      full         <= 2'b00;
      tile_ready   <= 1'b0;
    end else if (job_abort) begin
      beat_count   <= 3'd0;
      loading      <= 1'b0;
      load_slot    <= use_slot;
      release_slot <= use_slot;
      full         <= 2'b00;
      tile_ready   <= 1'b1;
    end else begin
      beat_count   <= beat_count + 3'(beat_valid);
      loading      <= loading_next;
      load_slot    <= load_slot_next;
      release_slot <= release_slot ^ release_pending;
      full         <= full_next;
      tile_ready   <= loading_next ? ~full_next[~load_slot_next] : ~full_next[load_slot_next];
    end
  end

  // TILE WORDS
  // Each word has its own clock gate, opened only for the beat that writes it.
  logic [127:0] tile_word [2][8];

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar beat = 0; beat < 8; beat++) begin : g_beat
      logic word_clk;

      clock_gate u_word_gate (
        .clk       (clk_free),
        .enable    (beat_valid && (load_slot == slot[0]) && (beat_count == beat[2:0])),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      logic [127:0] word;

      always_ff @(posedge word_clk)
        word <= beat_data;

      assign tile_word[slot][beat] = word;
    end
  end

  // PART SELECT
  logic [1023:0] round_tile;

  always_comb
    for (int beat = 0; beat < 8; beat++)
      round_tile[128*beat +: 128] = tile_word[use_slot][beat];

  assign act_data   = round_tile[32*LANES*mac_part +: 32*LANES];

  // PRESENCE
  // A part in this cycle means its round has started, so the next round is
  // the one after it.
  logic [1:0] full_kept;
  logic       next_slot;

  always_comb begin
    full_kept = full;
    if (release_pending)
      full_kept[release_slot] = 1'b0;
  end

  assign next_slot    = (round_open | mac_valid) ? ~use_slot : use_slot;
  assign tile_present = full_kept[next_slot];

endmodule
