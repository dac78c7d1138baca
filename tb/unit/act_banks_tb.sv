// Unit testbench of the activation banks: load pointer, a_ready and the read port.
module act_banks_tb;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic         rst_n;
  logic         busy_next;
  logic         job_start;
  logic [13:0]  cols;
  logic [127:0] a_data;
  logic         a_valid;
  logic         a_ready;
  logic         load_pending;
  logic [7:0]   read_bank;
  logic [7:0]   read_addr;
  logic [127:0] read_data;
  logic         read_valid;

  act_banks u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .port_open    (1'b1),
    .busy_next    (busy_next),
    .job_start    (job_start),
    .flush        (1'b0),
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

  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $error("%s", what);
    end
  endtask

  function automatic logic [127:0] word(input int tag, input int w);
    return {32'(tag), 32'hacc0_0000, 32'(w), 32'(~w)};
  endfunction

  task automatic load(input int tag, input int count);
    for (int w = 0; w < count; w++) begin
      @(negedge clk);
      a_data  = word(tag, w);
      a_valid = 1'b1;
      @(posedge clk);
      while (!a_ready)
        @(posedge clk);
    end
    @(negedge clk);
    a_valid = 1'b0;
  endtask

  // Word w is read back from bank w mod 8 at address w div 8, and its data is
  // taken in the second cycle after the read.
  logic [127:0] read_word_data;
  int           read_word_age;

  always @(posedge clk) begin
    read_word_age <= (read_bank != '0) ? 1 : read_word_age + 1;
    if (read_valid) begin
      read_word_data <= read_data;
      check(read_word_age == 2, $sformatf("read data %0d cycles after the read", read_word_age));
    end
  end

  task automatic read_word(input int w, output logic [127:0] value);
    @(negedge clk);
    read_bank = 8'b0000_0001 << (w % 8);
    read_addr = 8'(w / 8);
    @(negedge clk);
    read_bank = '0;
    repeat (3) @(negedge clk);
    value = read_word_data;
  endtask

  logic [127:0] value;
  int           wait_cycles;

  initial begin
    rst_n     = 1'b0;
    busy_next = 1'b0;
    job_start = 1'b0;
    cols      = '0;
    a_data    = '0;
    a_valid   = 1'b0;
    read_bank = '0;
    read_addr = '0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // FULL LOAD AT K = 8192
    cols <= 14'd8192;
    load(1, 2048);
    for (int w = 0; w < 2048; w += 97) begin
      read_word(w, value);
      check(value == word(1, w), $sformatf("word %0d after a full load", w));
    end
    read_word(2047, value);
    check(value == word(1, 2047), "last word of a full load");

    // POINTER RETURNS TO 0 AFTER WORD K/4 - 1
    cols <= 14'd96;
    load(2, 24 + 5);
    for (int w = 0; w < 5; w++) begin
      read_word(w, value);
      check(value == word(2, 24 + w), $sformatf("word %0d after the wrap at K = 96", w));
    end
    for (int w = 5; w < 24; w++) begin
      read_word(w, value);
      check(value == word(2, w), $sformatf("word %0d before the wrap", w));
    end
    read_word(24, value);
    check(value == word(1, 24), "word beyond K/4 untouched");

    // K READ AT THE TIME OF EACH WORD
    // The pointer stands at 5 here, so the first load ends at word 14 and the
    // second wraps after word 15 once K/4 is 16.
    cols <= 14'd8192;
    load(3, 10);
    cols <= 14'd64;
    load(7, 3);
    read_word(15, value);
    check(value == word(7, 0), "word K/4 - 1 after a COLS change");
    read_word(0, value);
    check(value == word(7, 1), "pointer wraps at the new K");
    read_word(14, value);
    check(value == word(3, 9), "words before a COLS change keep their place");

    // START RESETS THE POINTER
    // The pointer stands at 2 after the wrap above.
    cols <= 14'd8192;
    load(4, 7);
    @(negedge clk);
    job_start = 1'b1;
    @(negedge clk);
    job_start = 1'b0;
    load(5, 1);
    read_word(0, value);
    check(value == word(5, 0), "first word after START goes to word 0");
    read_word(6, value);
    check(value == word(4, 4), "words before START stay");

    // A_READY LOW WHILE A JOB RUNS
    @(negedge clk);
    busy_next = 1'b1;
    @(negedge clk);
    a_valid = 1'b1;
    a_data  = word(6, 0);
    repeat (20) begin
      @(negedge clk);
      check(!a_ready, "a_ready low while busy");
    end
    busy_next = 1'b0;
    wait_cycles = 0;
    do begin
      @(negedge clk);
      wait_cycles++;
    end while (!a_ready);
    @(negedge clk);
    a_valid = 1'b0;
    check(wait_cycles <= 2, "word taken after the job");
    read_word(1, value);
    check(value == word(6, 0), "word held over a job lands at the pointer");

    $display("act_banks_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
      $fatal(1, "act_banks_tb failed");
    $finish;
  end

  initial begin
    #2_000_000;
    $fatal(1, "act_banks_tb timed out");
  end

endmodule
