// Checks fp32_adder against a file of operand pairs and expected sums.
module fp32_adder_tb;

  localparam int LATENCY = 5;

  logic        clk = 1'b0;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] sum;

  always #1 clk = ~clk;

  fp32_adder dut (
    .clk (clk),
    .a   (a),
    .b   (b),
    .sum (sum)
  );

  // STIMULUS AND CHECK
  // The file holds one vector a line: a, b and the expected sum in hex. The
  // operands applied at one falling edge give their sum LATENCY falling edges later.
  logic [95:0] pending [$];
  int          checked = 0;
  int          errors  = 0;

  task automatic check_oldest();
    logic [95:0] vector;
    vector = pending.pop_front();
    checked++;
    if (sum !== vector[31:0]) begin
      errors++;
      if (errors <= 10)
        $display("mismatch: %h + %h gave %h, expected %h", vector[95:64], vector[63:32], sum, vector[31:0]);
    end
  endtask

  initial begin
    string       path;
    int          file;
    logic [31:0] va;
    logic [31:0] vb;
    logic [31:0] ve;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors= file given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);

    while ($fscanf(file, "%h %h %h\n", va, vb, ve) == 3) begin
      @(negedge clk);
      if (pending.size() == LATENCY)
        check_oldest();
      a = va;
      b = vb;
      pending.push_back({va, vb, ve});
    end
    $fclose(file);

    while (pending.size() != 0) begin
      @(negedge clk);
      check_oldest();
    end

    if (checked == 0)
      $fatal(1, "no vectors checked");
    if (errors != 0)
      $fatal(1, "FAIL: %0d of %0d sums wrong", errors, checked);
    $display("PASS: %0d sums", checked);
    $finish;
  end

endmodule
