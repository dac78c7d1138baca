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

  assign w_tready = ready_q && port_open;
  assign accept   = w_tvalid && w_tready;

  // A flush acts at the start of its cycle: the held beat is checked against
  // and pushed into the state as it is after the flush.
  logic       discarding;
  logic       discarding_now;
  logic [2:0] count [4];
  logic [2:0] count_now [4];
  logic [5:0] header_count [4];
  logic [5:0] header_now [4];
  logic [7:0] payload_count [4];
  logic [7:0] payload_now [4];
  logic [3:0] ended;
  logic [3:0] ended_now;
  logic [5:0] reference;
  logic       reference_valid;
  logic       reference_now;
  logic       set_open;

  assign discarding_now = discarding || flush;
  assign ended_now      = flush ? 4'b0000 : ended;
  assign reference_now  = reference_valid && !flush;

  always_comb begin
    set_open = (ended_now != 4'b0000);
    for (int slice = 0; slice < 4; slice++) begin
      count_now[slice]   = flush ? 3'd0 : count[slice];
      header_now[slice]  = flush ? 6'd0 : header_count[slice];
      payload_now[slice] = flush ? 8'd0 : payload_count[slice];
      if ((header_now[slice] != 6'd0) || (payload_now[slice] != 8'd0))
        set_open = 1'b1;
    end
  end

  // SET CHECKS
  logic       checked;
  logic [5:0] new_header_count;
  logic       order_fault;
  logic       set_fault;
  logic       violation;
  logic       keep;
  logic       push;
  logic       leave;
  logic       set_complete;

  assign checked          = held_valid && (!discarding_now || held_first);
  assign new_header_count = header_now[held_dest] + 6'(held_header);

  assign order_fault = (held_first && set_open)
                    || ended_now[held_dest]
                    || (held_header && (header_now[held_dest] == 6'd32))
                    || (!held_header && (payload_now[held_dest] == 8'd128))
                    || (held_last && (new_header_count == 6'd0));
  assign set_fault   = held_last && reference_now && (new_header_count != reference);

  assign violation    = checked && (order_fault || set_fault);
  assign keep         = checked && !violation;
  assign push         = keep && (count_now[held_dest] < 3'(DEPTH));
  assign leave        = push || (held_valid && !keep);
  assign set_complete = push && held_last && ((ended_now | (4'b0001 << held_dest)) == 4'b1111);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarding      <= 1'b1;
      stream_error    <= 1'b0;
      stream_cause    <= '0;
      ended           <= '0;
      reference_valid <= 1'b0;
      reference       <= '0;
      for (int slice = 0; slice < 4; slice++) begin
        header_count[slice]  <= '0;
        payload_count[slice] <= '0;
      end
    end else begin
      if (violation)
        discarding <= 1'b1;
      else if (push && held_first)
        discarding <= 1'b0;
      else
        discarding <= discarding_now;

      // The first fault since the last flush gives the cause.
      if (violation && !(stream_error && !flush)) begin
        stream_error <= 1'b1;
        stream_cause <= order_fault ? BAD_SEGMENT : UNEQUAL_SET;
      end else if (flush) begin
        stream_error <= 1'b0;
      end

      ended           <= ended_now;
      reference_valid <= reference_now;
      for (int slice = 0; slice < 4; slice++) begin
        header_count[slice]  <= header_now[slice];
        payload_count[slice] <= payload_now[slice];
      end

      if (push) begin
        if (held_header)
          header_count[held_dest] <= new_header_count;
        else
          payload_count[held_dest] <= payload_now[held_dest] + 8'd1;

        if (set_complete) begin
          ended           <= '0;
          reference_valid <= 1'b0;
          for (int slice = 0; slice < 4; slice++) begin
            header_count[slice]  <= '0;
            payload_count[slice] <= '0;
          end
        end else if (held_last) begin
          ended[held_dest]         <= 1'b1;
          header_count[held_dest]  <= '0;
          payload_count[held_dest] <= '0;
          if (!reference_now) begin
            reference_valid <= 1'b1;
            reference       <= new_header_count;
          end
        end
      end
    end
  end

  // FIFOS
  // w_tready promises that the held beat leaves in the next cycle, so it is
  // computed from counts that ignore this cycle's pops.
  logic [257:0] head [4];
  logic [1:0]   write_ptr [4];
  logic [1:0]   read_ptr [4];
  logic [1:0]   read_now [4];
  logic [3:0]   pop;
  logic [2:0]   count_bound [4];
  logic         held_valid_next;
  logic [1:0]   held_dest_next;

  assign held_valid_next = accept || (held_valid && !leave);
  assign held_dest_next  = accept ? w_tdest : held_dest;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      read_now[slice]    = flush ? write_ptr[slice] : read_ptr[slice];
      count_bound[slice] = count_now[slice] + 3'((push && (held_dest == 2'(slice))) ? 1 : 0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      ready_q    <= !held_valid_next || (count_bound[held_dest_next] < 3'(DEPTH));
      held_valid <= held_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held_data   <= w_tdata;
      held_last   <= w_tlast;
      held_dest   <= w_tdest;
      held_header <= w_tuser[0];
      held_first  <= w_tuser[1];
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
        logic pushed;
        pushed = push && (held_dest == 2'(slice));
        if (pushed)
          write_ptr[slice] <= write_ptr[slice] + 2'd1;
        read_ptr[slice] <= read_now[slice] + 2'(pop[slice]);
        count[slice]    <= count_now[slice] + 3'(pushed) - 3'(pop[slice]);
      end
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_fifo
    logic [257:0] entries [DEPTH];

    always_ff @(posedge clk) begin
      if (push && (held_dest == 2'(slice)))
        entries[write_ptr[slice]] <= {held_header, held_last, held_data};
    end

    assign head[slice] = entries[read_now[slice]];
  end

  // SLICE OUTPUT STAGES
  // strm_ready is a flop output of the slice and is used in this cycle, since a
  // registered copy would halve the rate of every slice port.
  logic [3:0] second_half;

  for (genvar slice = 0; slice < 4; slice++) begin : g_output
    logic         valid_now;
    logic         half_now;
    logic         load;

    assign valid_now  = strm_valid[slice] && !flush;
    assign half_now   = second_half[slice] && !flush;
    assign load       = (!valid_now || strm_ready[slice]) && (count_now[slice] != 3'd0);
    assign pop[slice] = load && half_now;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        strm_valid[slice]   <= 1'b0;
        second_half[slice] <= 1'b0;
        strm_last[slice]   <= 1'b0;
      end else begin
        strm_valid[slice] <= load || (valid_now && !strm_ready[slice]);
        if (load) begin
          second_half[slice] <= !half_now;
          strm_last[slice]   <= head[slice][256] && half_now;
        end else begin
          second_half[slice] <= half_now;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        strm_data[128*slice +: 128] <= half_now ? head[slice][255:128] : head[slice][127:0];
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
