// One slice of the engine: stream buffers, chunk fetch, decoders, crossbar, MAC array and accumulator.
module gemv_slice #(
  parameter int LANES = 16
) (
  input  logic          clk,
  input  logic          rst_n,

  // stream port
  input  logic          strm_valid,
  output logic          strm_ready,
  input  logic [127:0]  strm_data,
  input  logic          strm_header,
  input  logic          strm_last,

  // tile port
  input  logic          tile_valid,
  output logic          tile_ready,
  input  logic [127:0]  tile_data,

  // result port
  output logic          res_valid,
  input  logic          res_ready,
  output logic [63:0]   res_data,

  // job port
  input  logic          job_start,
  input  logic          job_abort,
  input  logic [8:0]    job_rows,
  input  logic [8:0]    job_groups,
  input  logic [63:0]   job_code_count,
  input  logic [63:0]   job_code_symbol,
  output logic          job_alive,
  output logic          job_mac,
  output logic          job_done,
  output logic          job_error,
  output logic [2:0]    job_cause,

  // scan
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  localparam int PARTS = 32 / LANES;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // ROOT CLOCK GATE
  logic root_enable;
  logic core_clk;

  clock_gate u_root_gate (
    .clk       (clk),
    .enable    (root_enable),
    .scan_en   (scan_en),
    .gated_clk (core_clk)
  );

  // CONTROL
  logic         slice_rst_n;
  logic         slice_abort;
  logic         clear;
  logic [63:0]  code_count;
  logic [63:0]  code_symbol;
  logic         fetch_start;
  logic [16:0]  fetch_chunks;
  logic         fetch_busy;
  logic         fetch_done;
  logic         fetch_error_behind;
  logic         fetch_error_segment;
  logic         decoders_on_time;
  logic         decoders_busy;
  logic         round_ending;
  logic         round_running;
  logic         round_start;
  logic [7:0]   round_row;
  logic         round_first_group;
  logic         round_last_group;
  logic         round_job_last;
  logic         next_first_group;
  logic         tile_present;
  logic         back_ready;
  logic         back_idle;
  logic         back_done;
  logic         stream_pending;

  logic                 mac_valid;
  logic [4*LANES-1:0]   mac_weights;
  logic [1:0]           mac_part;
  logic [7:0]           mac_row;
  logic [15:0]          mac_scale;
  logic                 mac_first_group;
  logic                 mac_last_group;
  logic                 mac_round_last;
  logic                 mac_job_last;

  slice_ctrl #(.LANES(LANES)) u_ctrl (
    .clk                 (core_clk),
    .clk_free            (clk),
    .rst_n               (rst_n),
    .job_start           (job_start),
    .job_abort           (job_abort),
    .job_rows            (job_rows),
    .job_groups          (job_groups),
    .job_code_count      (job_code_count),
    .job_code_symbol     (job_code_symbol),
    .job_alive           (job_alive),
    .job_mac             (job_mac),
    .job_done            (job_done),
    .job_error           (job_error),
    .job_cause           (job_cause),
    .slice_rst_n         (slice_rst_n),
    .slice_abort         (slice_abort),
    .clear               (clear),
    .code_count          (code_count),
    .code_symbol         (code_symbol),
    .fetch_start         (fetch_start),
    .fetch_chunks        (fetch_chunks),
    .fetch_busy          (fetch_busy),
    .fetch_done          (fetch_done),
    .fetch_error_behind  (fetch_error_behind),
    .fetch_error_segment (fetch_error_segment),
    .decoders_on_time    (decoders_on_time),
    .decoders_busy       (decoders_busy),
    .round_ending        (round_ending),
    .round_running       (round_running),
    .mac_valid           (mac_valid),
    .round_start         (round_start),
    .round_row           (round_row),
    .round_first_group   (round_first_group),
    .round_last_group    (round_last_group),
    .round_job_last      (round_job_last),
    .next_first_group    (next_first_group),
    .tile_present        (tile_present),
    .back_ready          (back_ready),
    .back_idle           (back_idle),
    .back_done           (back_done),
    .stream_pending      (stream_pending),
    .root_enable         (root_enable)
  );

  // STREAM INPUT
  logic            word_write;
  logic            word_write_half;
  logic [7:0]      word_write_addr;
  logic [127:0]    word_write_data;
  logic            word_write_ready;
  logic            entry_write;
  logic            entry_write_half;
  logic [7:0]      entry_write_addr;
  logic [31:0]     entry_write_data;
  logic            entry_write_ready;
  logic [1:0][8:0] entries_written;
  logic [1:0][8:0] words_written;
  logic [1:0]      half_complete;
  logic [1:0]      half_overflow;
  logic            half_release;
  logic            release_half;

  stream_input u_input (
    .clk               (core_clk),
    .clk_free          (clk),
    .clear             (clear),
    .job_abort         (job_abort),
    .root_enable       (root_enable),
    .scan_en           (scan_en),
    .strm_valid        (strm_valid),
    .strm_ready        (strm_ready),
    .strm_data         (strm_data),
    .strm_header       (strm_header),
    .strm_last         (strm_last),
    .word_write        (word_write),
    .word_write_half   (word_write_half),
    .word_write_addr   (word_write_addr),
    .word_write_data   (word_write_data),
    .word_write_ready  (word_write_ready),
    .entry_write       (entry_write),
    .entry_write_half  (entry_write_half),
    .entry_write_addr  (entry_write_addr),
    .entry_write_data  (entry_write_data),
    .entry_write_ready (entry_write_ready),
    .entries_written   (entries_written),
    .words_written     (words_written),
    .half_complete     (half_complete),
    .half_overflow     (half_overflow),
    .half_release      (half_release),
    .release_half      (release_half),
    .pending           (stream_pending)
  );

  // BUFFERS
  logic         entry_read;
  logic         entry_half;
  logic [7:0]   entry_addr;
  logic [31:0]  entry_data;
  logic         word_read;
  logic         word_half;
  logic [7:0]   word_addr;
  logic [127:0] word_data;

  stream_buffer u_stream_buffer (
    .clk         (core_clk),
    .read_enable (word_read),
    .read_half   (word_half),
    .read_addr   (word_addr),
    .read_data   (word_data),
    .write_valid (word_write),
    .write_half  (word_write_half),
    .write_addr  (word_write_addr),
    .write_data  (word_write_data),
    .write_ready (word_write_ready)
  );

  chunk_table u_chunk_table (
    .clk         (core_clk),
    .read_enable (entry_read),
    .read_half   (entry_half),
    .read_addr   (entry_addr),
    .read_data   (entry_data),
    .write_valid (entry_write),
    .write_half  (entry_write_half),
    .write_addr  (entry_write_addr),
    .write_data  (entry_write_data),
    .write_ready (entry_write_ready)
  );

  // FETCH
  logic             chunk_valid;
  logic [3:0]       chunk_lane;
  logic [255:0]     chunk_bits;
  logic [15:0]      chunk_scale;
  logic [LANES-1:0] chunk_ready;

  chunk_fetch #(.LANES(LANES)) u_fetch (
    .clk              (core_clk),
    .clear            (clear),
    .start            (fetch_start),
    .job_chunks       (fetch_chunks),
    .entries_written  (entries_written),
    .words_written    (words_written),
    .half_complete    (half_complete),
    .half_overflow    (half_overflow),
    .half_release     (half_release),
    .release_half     (release_half),
    .entry_read       (entry_read),
    .entry_half       (entry_half),
    .entry_addr       (entry_addr),
    .entry_data       (entry_data),
    .word_read        (word_read),
    .word_half        (word_half),
    .word_addr        (word_addr),
    .word_data        (word_data),
    .entry_snoop      (entry_write && entry_write_ready),
    .entry_snoop_half (entry_write_half),
    .entry_snoop_addr (entry_write_addr),
    .entry_snoop_data (entry_write_data),
    .word_snoop       (word_write && word_write_ready),
    .word_snoop_half  (word_write_half),
    .word_snoop_addr  (word_write_addr),
    .word_snoop_data  (word_write_data),
    .chunk_valid      (chunk_valid),
    .chunk_lane       (chunk_lane),
    .chunk_bits       (chunk_bits),
    .chunk_scale      (chunk_scale),
    .chunk_ready      (chunk_ready),
    .busy             (fetch_busy),
    .done             (fetch_done),
    .error_behind     (fetch_error_behind),
    .error_segment    (fetch_error_segment)
  );

  // DECODERS
  logic [71:0]          code_limit;
  logic [31:0]          code_offset;
  logic [128*LANES-1:0] buffer_symbols;
  logic [16*LANES-1:0]  buffer_scale;
  logic [LANES-1:0]     buffer_on_time;
  logic [LANES-1:0]     buffer_release;
  logic [LANES-1:0]     decoder_busy;

  code_limits u_code_limits (
    .clk         (core_clk),
    .code_count  (code_count),
    .code_limit  (code_limit),
    .code_offset (code_offset)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    table_decoder #(.READ_DELAY(lane * PARTS)) u_decoder (
      .clk            (core_clk),
      .clear          (clear),
      .code_limit     (code_limit),
      .code_offset    (code_offset),
      .code_symbol    (code_symbol),
      .chunk_valid    (chunk_valid && (chunk_lane == 4'(lane))),
      .chunk_ready    (chunk_ready[lane]),
      .chunk_bits     (chunk_bits),
      .chunk_scale    (chunk_scale),
      .buffer_symbols (buffer_symbols[128*lane +: 128]),
      .buffer_scale   (buffer_scale[16*lane +: 16]),
      .buffer_on_time (buffer_on_time[lane]),
      .buffer_release (buffer_release[lane]),
      .busy           (decoder_busy[lane])
    );
  end

  assign decoders_on_time = &buffer_on_time;
  assign decoders_busy    = |decoder_busy;

  // CROSSBAR
  lane_crossbar #(.LANES(LANES)) u_crossbar (
    .clk               (core_clk),
    .clear             (clear),
    .round_start       (round_start),
    .round_row         (round_row),
    .round_first_group (round_first_group),
    .round_last_group  (round_last_group),
    .round_job_last    (round_job_last),
    .round_ending      (round_ending),
    .round_running     (round_running),
    .buffer_symbols    (buffer_symbols),
    .buffer_scale      (buffer_scale),
    .buffer_release    (buffer_release),
    .mac_valid         (mac_valid),
    .mac_weights       (mac_weights),
    .mac_part          (mac_part),
    .mac_row           (mac_row),
    .mac_scale         (mac_scale),
    .mac_first_group   (mac_first_group),
    .mac_last_group    (mac_last_group),
    .mac_round_last    (mac_round_last),
    .mac_job_last      (mac_job_last)
  );

  // BACK END
  logic [32*LANES-1:0] act_data;
  logic                sum_valid;
  logic [67:0]         sum_data;
  logic [7:0]          sum_row;
  logic [15:0]         sum_scale;
  logic                sum_first_group;
  logic                sum_last_group;
  logic                sum_job_last;
  logic                mac_busy;
  logic                product_valid;
  logic [7:0]          product_row;
  logic                product_first_group;
  logic                product_last_group;
  logic                product_job_last;
  logic [127:0]        product_data;
  logic                scale_busy;

  activation_tile #(.LANES(LANES)) u_tile (
    .clk            (core_clk),
    .clk_free       (clk),
    .rst_n          (slice_rst_n),
    .job_abort      (slice_abort),
    .scan_en        (scan_en),
    .tile_valid     (tile_valid),
    .tile_data      (tile_data),
    .tile_ready     (tile_ready),
    .mac_valid      (mac_valid),
    .mac_part       (mac_part),
    .mac_round_last (mac_round_last),
    .tile_present   (tile_present),
    .act_data       (act_data)
  );

  mac_array #(.LANES(LANES)) u_mac (
    .clk             (core_clk),
    .rst_n           (slice_rst_n),
    .job_abort       (slice_abort),
    .mac_valid       (mac_valid),
    .mac_weights     (mac_weights),
    .mac_part        (mac_part),
    .mac_row         (mac_row),
    .mac_scale       (mac_scale),
    .mac_first_group (mac_first_group),
    .mac_last_group  (mac_last_group),
    .mac_job_last    (mac_job_last),
    .act_data        (act_data),
    .sum_valid       (sum_valid),
    .sum_data        (sum_data),
    .sum_row         (sum_row),
    .sum_scale       (sum_scale),
    .sum_first_group (sum_first_group),
    .sum_last_group  (sum_last_group),
    .sum_job_last    (sum_job_last),
    .mac_busy        (mac_busy)
  );

  group_scale u_scale (
    .clk               (core_clk),
    .rst_n             (slice_rst_n),
    .job_abort         (slice_abort),
    .sum_valid         (sum_valid),
    .sum_data          (sum_data),
    .sum_row           (sum_row),
    .sum_scale         (sum_scale),
    .sum_first_group   (sum_first_group),
    .sum_last_group    (sum_last_group),
    .sum_job_last      (sum_job_last),
    .mac_busy          (mac_busy),
    .chunk_valid       (product_valid),
    .chunk_row         (product_row),
    .chunk_first_group (product_first_group),
    .chunk_last_group  (product_last_group),
    .chunk_job_last    (product_job_last),
    .product_data      (product_data),
    .scale_busy        (scale_busy)
  );

  accumulator u_accumulator (
    .clk               (core_clk),
    .clk_free          (clk),
    .rst_n             (slice_rst_n),
    .job_abort         (slice_abort),
    .chunk_valid       (product_valid),
    .chunk_row         (product_row),
    .chunk_first_group (product_first_group),
    .chunk_last_group  (product_last_group),
    .chunk_job_last    (product_job_last),
    .product_data      (product_data),
    .scale_busy        (scale_busy),
    .next_first_group  (next_first_group),
    .back_ready        (back_ready),
    .back_idle         (back_idle),
    .back_done         (back_done),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_data          (res_data)
  );

endmodule
