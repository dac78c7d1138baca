// Unit testbench of the table decoder on hand-written canonical codes.
module table_decoder_tb;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic         clear;
  logic [63:0]  code_count;
  logic [63:0]  code_symbol;
  logic [71:0]  code_limit;
  logic [31:0]  code_offset;
  logic         chunk_valid;
  logic         chunk_ready;
  logic [255:0] chunk_bits;
  logic [15:0]  chunk_scale;
  logic [127:0] buffer_symbols;
  logic [15:0]  buffer_scale;
  logic         buffer_on_time;
  logic         buffer_release;

  code_limits u_limits (
    .clk         (clk),
    .code_count  (code_count),
    .code_limit  (code_limit),
    .code_offset (code_offset)
  );

  table_decoder #(.READ_DELAY(0)) u_decoder (
    .clk            (clk),
    .clear          (clear),
    .code_limit     (code_limit),
    .code_offset    (code_offset),
    .code_symbol    (code_symbol),
    .chunk_valid    (chunk_valid),
    .chunk_ready    (chunk_ready),
    .chunk_bits     (chunk_bits),
    .chunk_scale    (chunk_scale),
    .buffer_symbols (buffer_symbols),
    .buffer_scale   (buffer_scale),
    .buffer_on_time (buffer_on_time),
    .buffer_release (buffer_release),
    .busy           ()
  );

  // CANONICAL CODE
  int lengths [16];      // code length of each symbol
  int codes   [16];      // code value of each symbol

  task automatic set_code(input int counts [8], input int order [16]);
    int first;
    int position;
    first    = 0;
    position = 0;
    code_count  = '0;
    code_symbol = '0;
    for (int length = 1; length <= 8; length++) begin
      code_count[8*(length-1) +: 8] = 8'(counts[length-1]);
      for (int n = 0; n < counts[length-1]; n++) begin
        lengths[order[position]] = length;
        codes[order[position]]   = first + n;
        code_symbol[4*position +: 4] = 4'(order[position]);
        position++;
      end
      first = (first + counts[length-1]) << 1;
    end
    if (position != 16)
      $fatal(1, "code does not hold 16 symbols");
  endtask

  // CHUNK SCOREBOARD
  logic [127:0] expected [$];
  logic [15:0]  expected_scale [$];
  int           checked;
  int           errors;

  task automatic send_chunk(input logic [3:0] symbols [32], input logic [15:0] scale);
    logic [255:0] packed_bits;
    logic [127:0] packed_symbols;
    int           position;
    packed_bits = '0;
    position    = 0;
    for (int k = 0; k < 32; k++) begin
      int symbol;
      symbol = symbols[k];
      for (int b = lengths[symbol] - 1; b >= 0; b--) begin
        packed_bits[position] = codes[symbol][b];
        position++;
      end
      packed_symbols[4*k +: 4] = symbols[k];
    end
    expected.push_back(packed_symbols);
    expected_scale.push_back(scale);
    chunk_bits  <= packed_bits;
    chunk_scale <= scale;
    chunk_valid <= 1'b1;
    @(posedge clk);
    while (!chunk_ready)
      @(posedge clk);
    chunk_valid <= 1'b0;
  endtask

  // The reader drains a slot one cycle after it is reported whole, with a random extra wait.
  logic hold_reader;

  always @(posedge clk) begin
    buffer_release <= 1'b0;
    if (!clear && !hold_reader && buffer_on_time && !buffer_release) begin
      @(negedge clk);
      if (expected.size() == 0) begin
        $error("slot full with no chunk expected");
        errors++;
      end else begin
        if (buffer_symbols !== expected[0] || buffer_scale !== expected_scale[0]) begin
          $error("chunk %0d: got %h scale %h, expected %h scale %h", checked, buffer_symbols,
                 buffer_scale, expected[0], expected_scale[0]);
          errors++;
        end
        void'(expected.pop_front());
        void'(expected_scale.pop_front());
        checked++;
      end
      buffer_release <= 1'b1;
    end
  end

  task automatic run_chunks(input int count, input int mode);
    logic [3:0] symbols [32];
    for (int n = 0; n < count; n++) begin
      for (int k = 0; k < 32; k++) begin
        case (mode)
          1: symbols[k] = 4'(n % 16);
          default: symbols[k] = 4'($urandom_range(0, 15));
        endcase
      end
      send_chunk(symbols, 16'($urandom));
    end
  endtask

  task automatic drain;
    int guard;
    guard = 0;
    while (expected.size() != 0 && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
    if (expected.size() != 0) begin
      $error("%0d chunks never completed", expected.size());
      errors++;
    end
  endtask

  // TESTS
  int counts_mixed [8] = '{1, 1, 1, 0, 1, 2, 6, 4};
  int counts_wide  [8] = '{0, 2, 2, 2, 2, 2, 2, 4};
  int counts_flat  [8] = '{0, 0, 0, 16, 0, 0, 0, 0};
  int counts_long  [8] = '{0, 0, 0, 0, 0, 0, 0, 16};
  int order_a      [16] = '{5, 0, 15, 8, 1, 9, 2, 14, 3, 7, 4, 10, 6, 12, 11, 13};
  int order_b      [16] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
  int start_cycle;
  int stop_cycle;
  int cycle;

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    cycle       = 0;
    checked     = 0;
    errors      = 0;
    clear       = 1'b1;
    chunk_valid = 1'b0;
    hold_reader = 1'b0;
    chunk_bits  = '0;
    chunk_scale = '0;
    buffer_release = 1'b0;

    // lengths 1, 2, 3, 5, 6, 7 and 8
    set_code(counts_mixed, order_a);
    repeat (4) @(posedge clk);
    clear <= 1'b0;
    @(posedge clk);
    start_cycle = cycle;
    run_chunks(40, 0);
    drain();
    stop_cycle = cycle;
    $display("mixed code: %0d chunks in %0d cycles", 40, stop_cycle - start_cycle);

    // lengths 2 to 8, with a stalled reader
    clear <= 1'b1;
    set_code(counts_wide, order_b);
    repeat (4) @(posedge clk);
    clear <= 1'b0;
    fork
      run_chunks(30, 0);
      begin
        hold_reader = 1'b1;
        repeat (150) @(posedge clk);
        hold_reader = 1'b0;
      end
    join
    drain();

    // one-length codes of 4 and 8 bits, the latter filling all 256 bits
    clear <= 1'b1;
    set_code(counts_flat, order_a);
    repeat (4) @(posedge clk);
    clear <= 1'b0;
    run_chunks(20, 0);
    run_chunks(16, 1);
    drain();

    clear <= 1'b1;
    set_code(counts_long, order_a);
    repeat (4) @(posedge clk);
    clear <= 1'b0;
    run_chunks(20, 0);
    drain();

    // the 1-bit code repeated 32 times
    clear <= 1'b1;
    set_code(counts_mixed, order_b);
    repeat (4) @(posedge clk);
    clear <= 1'b0;
    run_chunks(16, 1);
    drain();

    if (checked != 142)
      begin
        $error("checked %0d chunks, expected 142", checked);
        errors++;
      end
    $display("%0d passed, %0d failed", checked - errors, errors);
    $finish;
  end

endmodule
