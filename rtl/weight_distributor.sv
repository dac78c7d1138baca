// Weight stream input, per-slice beat FIFOs and the segment set checks.
module weight_distributor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_open,
  input  logic         flush,            // abort or error: empty and discard

  // WEIGHT INPUT
  input  logic [255:0] w_tdata,
  input  logic         w_tvalid,
  output logic         w_tready,
  input  logic         w_tlast,
  input  logic [1:0]   w_tdest,
  input  logic [1:0]   w_tuser,

  // SLICE STREAMS
  output logic [3:0]   strm_valid,
  input  logic [3:0]   strm_ready,
  output logic [511:0] strm_data,        // 128 bits a slice
  output logic [3:0]   strm_header,
  output logic [3:0]   strm_last,

  // CHECKS
  output logic         stream_error,
  output logic [2:0]   stream_cause,
  output logic         empty
);

  localparam int DEPTH = 4;
  localparam logic [2:0] UNEQUAL_SET = 3'd3;
  localparam logic [2:0] BAD_SEGMENT = 3'd5;

  // INPUT STAGE
  logic         ready_q;
  logic         accept;
  logic         held_valid;
  logic [255:0] held_data;
  logic         held_last;
  logic [1:0]   held_dest;
  logic         held_header;
  logic         held_first;              // w_tuser[1]: first beat of a job
  logic         held_new;                // accepted in the cycle before
  logic         check_last;              // copies for the set checks alone
  logic         check_header;

  assign w_tready = ready_q && port_open;
  assign accept   = w_tvalid && w_tready;

  // A flush acts at the start of its cycle, so the held beat meets the cleared
  // state. To keep the flush off the long paths, the checks are built twice, on
  // the registered state and on the cleared state, and the flush only selects.
  logic       discarding;
  logic [2:0] count [4];
  logic [5:0] header_count [4];
  logic [7:0] payload_count [4];
  logic [3:0] ended;
  logic [5:0] reference;
  logic [5:0] reference_less;            // reference - 1, kept to spare an adder
  logic       reference_valid;
  logic       set_open;

  always_comb begin
    set_open = (ended != 4'b0000);
    for (int slice = 0; slice < 4; slice++)
      if ((header_count[slice] != 6'd0) || (payload_count[slice] != 8'd0))
        set_open = 1'b1;
  end

  // SET CHECKS
  // The checks are formed for every slice from the registers and then selected
  // by the held beat's slice, which keeps the push decision shallow.
  logic       checked;
  logic [5:0] new_header_count;
  logic [3:0] slice_order_fault;
  logic [3:0] slice_set_fault;
  logic [3:0] room;
  logic       order_fault;
  logic       set_fault;
  logic       run_violation;
  logic       run_keep;
  logic       run_push;
  logic       set_complete;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      logic header_full;
      logic payload_full;
      logic header_none;
      logic reference_equal;
      logic reference_next;
      header_full     = (header_count[slice] == 6'd32);
      payload_full    = (payload_count[slice] == 8'd128);
      header_none     = (header_count[slice] == 6'd0);
      reference_equal = (header_count[slice] == reference);
      reference_next  = (header_count[slice] == reference_less);
      if (check_header) begin
        slice_order_fault[slice] = ended[slice] || header_full;
        slice_set_fault[slice]   = check_last && reference_valid && !reference_next;
      end else begin
        slice_order_fault[slice] = ended[slice] || payload_full || (check_last && header_none);
        slice_set_fault[slice]   = check_last && reference_valid && !reference_equal;
      end
      room[slice] = (count[slice] < 3'(DEPTH));
    end
  end

  assign checked          = held_valid && (!discarding || held_first);
  assign new_header_count = header_count[held_dest] + 6'(held_header);
  assign order_fault      = (held_first && set_open) || slice_order_fault[held_dest];
  assign set_fault        = slice_set_fault[held_dest];

  assign run_violation = checked && (order_fault || set_fault);
  assign run_keep      = checked && !run_violation;
  assign run_push      = run_keep && room[held_dest];
  assign set_complete  = check_last && ((ended | (4'b0001 << held_dest)) == 4'b1111);

  // Against the cleared state only a job's first beat is kept, and one that is
  // a segment's last beat without a header beat is a fault. Only a beat taken
  // in the stop cycle counts, since one held longer behind a full FIFO was
  // already held at the stop and is emptied with the rest.
  logic flush_violation;
  logic flush_push;
  logic violation;
  logic push;
  logic leave;

  assign flush_violation = held_valid && held_new && held_first && held_last && !held_header;
  assign flush_push      = held_valid && held_new && held_first && !(held_last && !held_header);

  assign violation = flush ? flush_violation : run_violation;
  assign push      = flush ? flush_push : run_push;
  assign leave     = flush ? held_valid : (run_push || (held_valid && !run_keep));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarding      <= 1'b1;
      stream_error    <= 1'b0;
      stream_cause    <= '0;
      ended           <= '0;
      reference_valid <= 1'b0;
      reference       <= '0;
      reference_less  <= '0;
      for (int slice = 0; slice < 4; slice++) begin
        header_count[slice]  <= '0;
        payload_count[slice] <= '0;
      end
    end else begin
      if (violation)
        discarding <= 1'b1;
      else if (push && held_first)
        discarding <= 1'b0;
      else if (flush)
        discarding <= 1'b1;

      // The first fault since the last flush gives the cause.
      if (violation && !(stream_error && !flush)) begin
        stream_error <= 1'b1;
        stream_cause <= (flush || order_fault) ? BAD_SEGMENT : UNEQUAL_SET;
      end else if (flush) begin
        stream_error <= 1'b0;
      end

      if (flush) begin
        ended           <= '0;
        reference_valid <= 1'b0;
        for (int slice = 0; slice < 4; slice++) begin
          header_count[slice]  <= '0;
          payload_count[slice] <= '0;
        end
        if (flush_push) begin
          if (held_last) begin
            ended[held_dest] <= 1'b1;
            reference_valid  <= 1'b1;
            reference        <= 6'd1;
            reference_less   <= 6'd0;
          end else if (held_header) begin
            header_count[held_dest] <= 6'd1;
          end else begin
            payload_count[held_dest] <= 8'd1;
          end
        end
      end else if (run_push && set_complete) begin
        ended           <= '0;
        reference_valid <= 1'b0;
        for (int slice = 0; slice < 4; slice++) begin
          header_count[slice]  <= '0;
          payload_count[slice] <= '0;
        end
      end else if (run_push) begin
        for (int slice = 0; slice < 4; slice++) begin
          if (held_dest == 2'(slice)) begin
            if (held_last) begin
              ended[slice]         <= 1'b1;
              header_count[slice]  <= '0;
              payload_count[slice] <= '0;
            end else if (held_header) begin
              header_count[slice] <= header_count[slice] + 6'd1;
            end else begin
              payload_count[slice] <= payload_count[slice] + 8'd1;
            end
          end
        end
        if (held_last && !reference_valid) begin
          reference_valid <= 1'b1;
          reference       <= new_header_count;
          reference_less  <= new_header_count - 6'd1;
        end
      end
    end
  end

  // FIFOS
  // w_tready promises that the held beat leaves in the next cycle, so it is
  // computed from counts that ignore this cycle's pops. After a flush cycle the
  // FIFOs hold at most the held beat, so the input is ready.
  logic [257:0] head [4];
  logic [1:0]   write_ptr [4];
  logic [1:0]   read_ptr [4];
  logic [3:0]   pop;
  logic [3:0]   pushed;
  logic       stay;
  logic [3:0] room_after;

  assign stay = held_valid && !leave;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      pushed[slice]     = push && (held_dest == 2'(slice));
      room_after[slice] = room[slice] && !((count[slice] == 3'(DEPTH - 1)) && run_push && (held_dest == 2'(slice)));
    end
  end

  // The input handshake selects last, because w_tvalid arrives late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      held_valid <= 1'b0;
      held_new   <= 1'b0;
    end else begin
      ready_q    <= flush || (accept ? room_after[w_tdest] : (!stay || room_after[held_dest]));
      held_valid <= accept || stay;
      held_new   <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held_data    <= w_tdata;
      held_last    <= w_tlast;
      held_dest    <= w_tdest;
      held_header  <= w_tuser[0];
      held_first   <= w_tuser[1];
      check_last   <= w_tlast;
      check_header <= w_tuser[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slice = 0; slice < 4; slice++) begin
        write_ptr[slice] <= '0;
        read_ptr[slice]  <= '0;
        count[slice]     <= '0;
      end
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        if (pushed[slice])
          write_ptr[slice] <= write_ptr[slice] + 2'd1;
        if (flush) begin
          read_ptr[slice] <= write_ptr[slice];
          count[slice]    <= 3'(pushed[slice]);
        end else begin
          read_ptr[slice] <= read_ptr[slice] + 2'(pop[slice]);
          case ({pushed[slice], pop[slice]})
            2'b10:   count[slice] <= count[slice] + 3'd1;
            2'b01:   count[slice] <= count[slice] - 3'd1;
            default: count[slice] <= count[slice];
          endcase
        end
      end
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_fifo
    logic [257:0] entries [DEPTH];

    always_ff @(posedge clk) begin
      if (pushed[slice])
        entries[write_ptr[slice]] <= {held_header, held_last, held_data};
    end

    assign head[slice] = entries[read_ptr[slice]];
  end

  // SLICE OUTPUT STAGES
  // strm_ready is a flop output of the slice and is used in this cycle, since a
  // registered copy would halve the rate of every slice port. A flush drops the
  // half on offer, and the slice drops what it took up to its job_abort, which
  // comes in the cycle after the flush. The stages then load nothing for three
  // cycles while the slices clear, so that a beat kept by the flush reaches its
  // slice whole.
  logic [3:0] second_half;
  logic [2:0] flush_wait;

  always_ff @(posedge clk) begin
    if (!rst_n)
      flush_wait <= '0;
    else
      flush_wait <= {flush_wait[1:0], flush};
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_output
    logic load;

    assign load       = (!strm_valid[slice] || strm_ready[slice]) && (count[slice] != 3'd0) && (flush_wait == '0);
    assign pop[slice] = load && second_half[slice];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        strm_valid[slice]  <= 1'b0;
        second_half[slice] <= 1'b0;
        strm_last[slice]   <= 1'b0;
      end else if (flush) begin
        strm_valid[slice]  <= 1'b0;
        second_half[slice] <= 1'b0;
      end else begin
        strm_valid[slice] <= load || (strm_valid[slice] && !strm_ready[slice]);
        if (load) begin
          second_half[slice] <= !second_half[slice];
          strm_last[slice]   <= head[slice][256] && second_half[slice];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load && !flush) begin
        strm_data[128*slice +: 128] <= second_half[slice] ? head[slice][255:128] : head[slice][127:0];
        strm_header[slice]          <= head[slice][257];
      end
    end
  end

  // EMPTY
  always_comb begin
    empty = !held_valid && (strm_valid == 4'b0000);
    for (int slice = 0; slice < 4; slice++)
      if (count[slice] != 3'd0)
        empty = 1'b0;
  end

endmodule
