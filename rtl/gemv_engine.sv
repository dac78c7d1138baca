// Top column of the GEMV engine with its four slices.
module gemv_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic [255:0] w_tdata,
  input  logic         w_tvalid,
  output logic         w_tready,
  input  logic         w_tlast,
  input  logic [1:0]   w_tdest,
  input  logic [1:0]   w_tuser,
  input  logic [127:0] a_data,
  input  logic         a_valid,
  output logic         a_ready,
  output logic [127:0] r_tdata,
  output logic         r_tvalid,
  input  logic         r_tready,
  output logic         r_tlast,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         idle,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // Must equal the default of gemv_slice, which is instantiated without override.
  localparam int LANES = 16;

  // RESETS
  logic       core_rst_n;
  logic       reg_port_rst_n;
  logic [3:0] settle_count;
  logic       top_rst_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .sync_rst_n  (reg_port_rst_n)
  );

  // The top stays in reset for 16 cycles after the pin releases, so that even a
  // one-cycle pulse has reached every slice and cleared its job_alive before
  // the top starts to watch it.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      settle_count <= '0;
      top_rst_n    <= 1'b0;
    end else begin
      if (settle_count != 4'hf)
        settle_count <= settle_count + 4'd1;
      top_rst_n <= (settle_count == 4'hf);
    end
  end

  // SLICE RESET PIPELINE
  logic [3:0] slice_rst_stage;
  logic [3:0] slice_rst_n;

  always_ff @(posedge clk) begin
    slice_rst_stage <= {4{top_rst_n}};
    slice_rst_n     <= slice_rst_stage;
  end

  // PORT OPENING
  // The ports stay closed from the second clk edge of a core reset until every
  // slice reports that it has left reset.
  logic [3:0] alive_q;
  logic       open_q;
  logic       port_open;
  logic [3:0] slice_alive;

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      alive_q <= '0;
      open_q  <= 1'b0;
    end else begin
      alive_q <= slice_alive;
      open_q  <= &alive_q;
    end
  end

  assign port_open = core_rst_n && open_q;

  // REGISTER PORT
  logic        access;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_port_rst_n),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (top_rst_n),
    .core_open    (open_q),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  // REGISTERS
  logic        ctrl_start;
  logic        ctrl_abort;
  logic [10:0] rows;
  logic [13:0] cols;
  logic [63:0] code_count;
  logic [63:0] code_symbol;
  logic        status_start;
  logic        status_reject;
  logic        status_done;
  logic        status_abort;
  logic        status_error;
  logic [2:0]  status_cause;
  logic        mac_update;
  logic [31:0] mac_value;

  reg_file u_reg_file (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .access        (access),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata),
    .ctrl_start    (ctrl_start),
    .ctrl_abort    (ctrl_abort),
    .rows          (rows),
    .cols          (cols),
    .code_count    (code_count),
    .code_symbol   (code_symbol),
    .status_start  (status_start),
    .status_reject (status_reject),
    .status_done   (status_done),
    .status_abort  (status_abort),
    .status_error  (status_error),
    .status_cause  (status_cause),
    .mac_update    (mac_update),
    .mac_value     (mac_value),
    .stream_valid  (w_tvalid)
  );

  // JOB CONTROL
  logic        busy;
  logic        busy_next;
  logic        start_pulse;
  logic        stop;
  logic        abort_pulse;
  logic [8:0]  job_rows;
  logic [8:0]  job_groups;
  logic [63:0] job_code_count;
  logic [63:0] job_code_symbol;
  logic [3:0]  mac_q;
  logic [3:0]  done_q;
  logic [3:0]  error_q;
  logic [11:0] cause_q;
  logic        stream_error;
  logic [2:0]  stream_cause;
  logic        stream_empty;
  logic        tile_idle;
  logic        drain_empty;
  logic        drain_last;
  logic        idle_q;

  job_ctrl u_job_ctrl (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .ctrl_start      (ctrl_start),
    .ctrl_abort      (ctrl_abort),
    .rows            (rows),
    .cols            (cols),
    .code_count      (code_count),
    .code_symbol     (code_symbol),
    .status_start    (status_start),
    .status_reject   (status_reject),
    .status_done     (status_done),
    .status_abort    (status_abort),
    .status_error    (status_error),
    .status_cause    (status_cause),
    .mac_update      (mac_update),
    .mac_value       (mac_value),
    .busy            (busy),
    .busy_next       (busy_next),
    .start_pulse     (start_pulse),
    .stop            (stop),
    .abort_pulse     (abort_pulse),
    .job_rows        (job_rows),
    .job_groups      (job_groups),
    .job_code_count  (job_code_count),
    .job_code_symbol (job_code_symbol),
    .slice_mac       (mac_q),
    .slice_done      (done_q),
    .slice_error     (error_q),
    .slice_cause     (cause_q),
    .stream_error    (stream_error),
    .stream_cause    (stream_cause),
    .drain_last      (drain_last),
    .stream_empty    (stream_empty),
    .tile_idle       (tile_idle),
    .drain_empty     (drain_empty),
    .idle            (idle_q)
  );

  assign idle = idle_q && port_open;

  // FLUSH COPIES
  // Every unit takes the flush from a register of its own, so that the copies
  // are placed beside their units and the stop decision crosses the column once.
  logic flush_stream;
  logic flush_banks;
  logic flush_tile;
  logic flush_drain;

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      flush_stream <= 1'b0;
      flush_banks  <= 1'b0;
      flush_tile   <= 1'b0;
      flush_drain  <= 1'b0;
    end else begin
      flush_stream <= stop;
      flush_banks  <= stop;
      flush_tile   <= stop;
      flush_drain  <= stop;
    end
  end

  // WEIGHT DISTRIBUTOR
  logic [3:0]   strm_valid;
  logic [3:0]   strm_ready;
  logic [511:0] strm_data;
  logic [3:0]   strm_header;
  logic [3:0]   strm_last;

  weight_distributor u_weight_distributor (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .port_open    (port_open),
    .flush        (flush_stream),
    .w_tdata      (w_tdata),
    .w_tvalid     (w_tvalid),
    .w_tready     (w_tready),
    .w_tlast      (w_tlast),
    .w_tdest      (w_tdest),
    .w_tuser      (w_tuser),
    .strm_valid   (strm_valid),
    .strm_ready   (strm_ready),
    .strm_data    (strm_data),
    .strm_header  (strm_header),
    .strm_last    (strm_last),
    .stream_error (stream_error),
    .stream_cause (stream_cause),
    .empty        (stream_empty)
  );

  // ACTIVATION BANKS AND TILE BROADCAST
  logic         load_pending;
  logic [7:0]   read_bank;
  logic [7:0]   read_addr;
  logic [127:0] read_data;
  logic         read_valid;
  logic [3:0]   tile_ready;
  logic         tile_valid;
  logic [127:0] tile_data;

  act_banks u_act_banks (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .port_open    (port_open),
    .busy_next    (busy_next),
    .job_start    (start_pulse),
    .flush        (flush_banks),
    .cols         (cols),
    .a_data       (a_data),
    .a_valid      (a_valid),
    .a_ready      (a_ready),
    .load_pending (load_pending),
    .read_bank    (read_bank),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .read_valid   (read_valid)
  );

  tile_broadcast #(
    .LANES (LANES)
  ) u_tile_broadcast (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .job_start    (start_pulse),
    .flush        (flush_tile),
    .job_rows     (job_rows),
    .job_groups   (job_groups),
    .load_pending (load_pending),
    .read_bank    (read_bank),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .read_valid   (read_valid),
    .tile_ready   (tile_ready),
    .tile_valid   (tile_valid),
    .tile_data    (tile_data),
    .idle         (tile_idle)
  );

  // RESULT DRAIN
  logic [3:0]   res_valid;
  logic [3:0]   res_ready;
  logic [255:0] res_data;

  result_drain #(
    .LANES (LANES)
  ) u_result_drain (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .port_open     (port_open),
    .job_start     (start_pulse),
    .flush         (flush_drain),
    .job_rows      (job_rows),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .r_tdata       (r_tdata),
    .r_tvalid      (r_tvalid),
    .r_tready      (r_tready),
    .r_tlast       (r_tlast),
    .last_accepted (drain_last),
    .empty         (drain_empty)
  );

  // SLICE JOB PORT REGISTERS
  logic [3:0]  job_start_q;
  logic [3:0]  job_abort_q;
  logic [3:0]  slice_mac;
  logic [3:0]  slice_done;
  logic [3:0]  slice_error;
  logic [11:0] slice_cause;

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      job_start_q <= '0;
      job_abort_q <= '0;
      mac_q       <= '0;
      done_q      <= '0;
      error_q     <= '0;
    end else begin
      job_start_q <= {4{start_pulse}};
      job_abort_q <= {4{abort_pulse}};
      mac_q       <= slice_mac;
      done_q      <= slice_done;
      error_q     <= slice_error;
    end
  end

  always_ff @(posedge clk) begin
    cause_q <= slice_cause;
  end

  // SLICES
  // Scan chains are stitched after placement, so the chain ports are tied off here.
  logic [15:0] slice_scan_out [4];

  assign scan_out = '0;

  gemv_slice u_slice0 (
    .clk             (clk),
    .rst_n           (slice_rst_n[0]),
    .strm_valid      (strm_valid[0]),
    .strm_ready      (strm_ready[0]),
    .strm_data       (strm_data[127:0]),
    .strm_header     (strm_header[0]),
    .strm_last       (strm_last[0]),
    .tile_valid      (tile_valid),
    .tile_ready      (tile_ready[0]),
    .tile_data       (tile_data),
    .res_valid       (res_valid[0]),
    .res_ready       (res_ready[0]),
    .res_data        (res_data[63:0]),
    .job_start       (job_start_q[0]),
    .job_abort       (job_abort_q[0]),
    .job_rows        (job_rows),
    .job_groups      (job_groups),
    .job_code_count  (job_code_count),
    .job_code_symbol (job_code_symbol),
    .job_alive       (slice_alive[0]),
    .job_mac         (slice_mac[0]),
    .job_done        (slice_done[0]),
    .job_error       (slice_error[0]),
    .job_cause       (slice_cause[2:0]),
    .scan_en         (scan_en),
    .scan_in         (16'd0),
    .scan_out        (slice_scan_out[0])
  );

  gemv_slice u_slice1 (
    .clk             (clk),
    .rst_n           (slice_rst_n[1]),
    .strm_valid      (strm_valid[1]),
    .strm_ready      (strm_ready[1]),
    .strm_data       (strm_data[255:128]),
    .strm_header     (strm_header[1]),
    .strm_last       (strm_last[1]),
    .tile_valid      (tile_valid),
    .tile_ready      (tile_ready[1]),
    .tile_data       (tile_data),
    .res_valid       (res_valid[1]),
    .res_ready       (res_ready[1]),
    .res_data        (res_data[127:64]),
    .job_start       (job_start_q[1]),
    .job_abort       (job_abort_q[1]),
    .job_rows        (job_rows),
    .job_groups      (job_groups),
    .job_code_count  (job_code_count),
    .job_code_symbol (job_code_symbol),
    .job_alive       (slice_alive[1]),
    .job_mac         (slice_mac[1]),
    .job_done        (slice_done[1]),
    .job_error       (slice_error[1]),
    .job_cause       (slice_cause[5:3]),
    .scan_en         (scan_en),
    .scan_in         (16'd0),
    .scan_out        (slice_scan_out[1])
  );

  gemv_slice u_slice2 (
    .clk             (clk),
    .rst_n           (slice_rst_n[2]),
    .strm_valid      (strm_valid[2]),
    .strm_ready      (strm_ready[2]),
    .strm_data       (strm_data[383:256]),
    .strm_header     (strm_header[2]),
    .strm_last       (strm_last[2]),
    .tile_valid      (tile_valid),
    .tile_ready      (tile_ready[2]),
    .tile_data       (tile_data),
    .res_valid       (res_valid[2]),
    .res_ready       (res_ready[2]),
    .res_data        (res_data[191:128]),
    .job_start       (job_start_q[2]),
    .job_abort       (job_abort_q[2]),
    .job_rows        (job_rows),
    .job_groups      (job_groups),
    .job_code_count  (job_code_count),
    .job_code_symbol (job_code_symbol),
    .job_alive       (slice_alive[2]),
    .job_mac         (slice_mac[2]),
    .job_done        (slice_done[2]),
    .job_error       (slice_error[2]),
    .job_cause       (slice_cause[8:6]),
    .scan_en         (scan_en),
    .scan_in         (16'd0),
    .scan_out        (slice_scan_out[2])
  );

  gemv_slice u_slice3 (
    .clk             (clk),
    .rst_n           (slice_rst_n[3]),
    .strm_valid      (strm_valid[3]),
    .strm_ready      (strm_ready[3]),
    .strm_data       (strm_data[511:384]),
    .strm_header     (strm_header[3]),
    .strm_last       (strm_last[3]),
    .tile_valid      (tile_valid),
    .tile_ready      (tile_ready[3]),
    .tile_data       (tile_data),
    .res_valid       (res_valid[3]),
    .res_ready       (res_ready[3]),
    .res_data        (res_data[255:192]),
    .job_start       (job_start_q[3]),
    .job_abort       (job_abort_q[3]),
    .job_rows        (job_rows),
    .job_groups      (job_groups),
    .job_code_count  (job_code_count),
    .job_code_symbol (job_code_symbol),
    .job_alive       (slice_alive[3]),
    .job_mac         (slice_mac[3]),
    .job_done        (slice_done[3]),
    .job_error       (slice_error[3]),
    .job_cause       (slice_cause[11:9]),
    .scan_en         (scan_en),
    .scan_in         (16'd0),
    .scan_out        (slice_scan_out[3])
  );

endmodule
