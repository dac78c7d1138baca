// Canonical code decoder resolving one symbol of a chunk per cycle into a double chunk buffer.
module table_decoder #(
  parameter int READ_DELAY = 0      // cycles from a round's first part to this decoder's first part
) (
  input  logic         clk,
  input  logic         clear,

  // code of the job
  input  logic [71:0]  code_limit,
  input  logic [31:0]  code_offset,
  input  logic [63:0]  code_symbol,

  // chunk from the fetch
  input  logic         chunk_valid,
  output logic         chunk_ready,
  input  logic [255:0] chunk_bits,    // bit 0 is the first bit of the first code
  input  logic [15:0]  chunk_scale,

  // chunk buffer towards the crossbar
  output logic [127:0] buffer_symbols,  // symbol i in bits 4i+3:4i
  output logic [15:0]  buffer_scale,
  output logic         buffer_on_time,  // the next chunk to read is whole by READ_DELAY cycles after a round start now
  input  logic         buffer_release,

  output logic         busy              // a symbol is resolved or written in this cycle
);

  // LOOP STATE
  // The chunk stays in a static store. A 16-bit window, oldest bit at the
  // top, takes one byte from the store whenever it holds 8 bits or fewer, so
  // the loop itself shifts only 16 bits.
  logic [255:0] store;
  logic [31:1]  byte_hot;        // next byte of the store, one-hot
  logic [7:0]   next_byte;
  logic [15:0]  window;
  logic [4:0]   window_count;    // valid bits at the top of the window
  logic         loaded;          // the store holds a chunk that is not fully decoded
  logic [4:0]   decoded;         // symbols of the chunk already resolved
  logic         write_slot;
  logic [15:0]  loaded_scale;

  // BUFFER STATE
  logic [127:0] slot_symbols [2];
  logic [15:0]  slot_scale   [2];
  logic [1:0]   slot_full;
  logic         read_slot;

  // REFILL
  logic        refill;
  logic [15:0] placed;
  logic [15:0] merged;
  logic [4:0]  merged_count;

  assign refill = window_count <= 5'd8;

  always_comb begin
    placed = '0;
    for (int count = 0; count <= 8; count++)
      if (window_count == 5'(count))
        placed = {next_byte, 8'd0} >> count;
    merged       = refill ? (window | placed) : window;
    merged_count = refill ? (window_count + 5'd8) : window_count;
  end

  // CODE LENGTH
  // The limits rise with the length, so below[] is a thermometer and its
  // first set bit is the length of the code at the top of the window.
  logic [7:0] peek;
  logic [8:1] below;
  logic [8:1] length_hot;

  always_comb begin
    peek = merged[15:8];
    for (int length = 1; length <= 8; length++)
      below[length] = {1'b0, peek} < code_limit[9*(length-1) +: 9];
    length_hot[1] = below[1];
    for (int length = 2; length <= 8; length++)
      length_hot[length] = below[length] & ~below[length-1];
  end

  logic step;
  logic chunk_take;
  logic last_step;

  assign step        = loaded & ~slot_full[write_slot];
  assign last_step   = step & (decoded == 5'd31);
  assign chunk_ready = ~loaded | last_step;
  assign chunk_take  = chunk_valid & chunk_ready;

  // WINDOW SHIFT
  logic [15:0] shifted;
  logic [4:0]  shifted_count;

  always_comb begin
    shifted       = '0;
    shifted_count = '0;
    for (int length = 1; length <= 8; length++) begin
      shifted       = shifted | ({16{length_hot[length]}} & (merged << length));
      shifted_count = shifted_count | ({5{length_hot[length]}} & (merged_count - 5'(length)));
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_take) begin
      window       <= '0;
      window_count <= '0;
    end else if (step) begin
      window       <= shifted;
      window_count <= shifted_count;
    end
  end

  // STORE AND BYTE SUPPLY
  // Byte k holds chunk bits 8k to 8k+7, the first of them at the top.
  logic [7:0] store_byte;

  always_comb begin
    store_byte = '0;
    for (int k = 1; k < 32; k++)
      for (int i = 0; i < 8; i++)
        store_byte[7-i] = store_byte[7-i] | (byte_hot[k] & store[8*k + i]);
  end

  always_ff @(posedge clk) begin
    if (chunk_take)
      store <= chunk_bits;
  end

  always_ff @(posedge clk) begin
    if (chunk_take) begin
      for (int i = 0; i < 8; i++)
        next_byte[7-i] <= chunk_bits[i];
      byte_hot <= 31'd1;
    end else if (step && refill) begin
      next_byte <= store_byte;
      byte_hot  <= byte_hot << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_take)
      loaded_scale <= chunk_scale;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      loaded     <= 1'b0;
      decoded    <= '0;
      write_slot <= 1'b0;
    end else begin
      if (chunk_take)
        loaded <= 1'b1;
      else if (last_step)
        loaded <= 1'b0;
      if (step)
        decoded <= decoded + 5'd1;
      if (last_step)
        write_slot <= ~write_slot;
    end
  end

  // SYMBOL STAGE
  logic       symbol_valid;
  logic [7:0] symbol_peek;
  logic [8:1] symbol_length;
  logic [4:0] symbol_position;
  logic       symbol_slot;

  always_ff @(posedge clk) begin
    if (clear)
      symbol_valid <= 1'b0;
    else
      symbol_valid <= step;
  end

  always_ff @(posedge clk) begin
    if (step) begin
      symbol_peek     <= peek;
      symbol_length   <= length_hot;
      symbol_position <= decoded;
      symbol_slot     <= write_slot;
    end
  end

  logic [3:0] symbol_index;
  logic [3:0] symbol;

  always_comb begin
    symbol_index = '0;
    for (int length = 1; length <= 8; length++) begin
      logic [3:0] code;
      logic [3:0] index;
      code  = 4'(symbol_peek >> (8 - length));
      index = code + code_offset[4*(length-1) +: 4];
      symbol_index = symbol_index | ({4{symbol_length[length]}} & index);
    end
    symbol = code_symbol[4*symbol_index +: 4];
  end

  // CHUNK BUFFER
  // Symbols enter at the top of the slot and move down, so after 32 writes
  // symbol k sits at position k.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++)
      if (symbol_valid && symbol_slot == 1'(slot))
        slot_symbols[slot] <= {symbol, slot_symbols[slot][127:4]};
  end

  always_ff @(posedge clk) begin
    if (step && decoded == 5'd0)
      slot_scale[write_slot] <= loaded_scale;
  end

  logic symbol_last;

  assign symbol_last = symbol_valid & (symbol_position == 5'd31);

  always_ff @(posedge clk) begin
    if (clear) begin
      slot_full <= '0;
      read_slot <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (symbol_last && symbol_slot == 1'(slot))
          slot_full[slot] <= 1'b1;
        else if (buffer_release && read_slot == 1'(slot))
          slot_full[slot] <= 1'b0;
      end
      if (buffer_release)
        read_slot <= ~read_slot;
    end
  end

  assign buffer_symbols = slot_symbols[read_slot];
  assign buffer_scale   = slot_scale[read_slot];

  // ROUND READINESS
  // A round that starts now reads this decoder's first part READ_DELAY + 1
  // cycles later. The slot it reads must be full by then, and a chunk that is
  // already being decoded into it never stalls, so its progress is enough.
  // A release in this cycle already moves the question to the other slot.
  logic next_slot;
  logic next_full;
  logic next_writing;
  logic next_last;

  assign next_slot    = read_slot ^ buffer_release;
  assign next_full    = slot_full[next_slot];
  assign next_last    = symbol_last & (symbol_slot == next_slot);
  assign next_writing = step & (write_slot == next_slot) & (6'(decoded) + 6'(READ_DELAY) >= 6'd32);

  assign buffer_on_time = next_full | next_last | next_writing;

  assign busy = step | symbol_valid;

endmodule
