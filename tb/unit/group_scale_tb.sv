// Checks group_scale products against a file of sums, scales and expected FP32 values.
module group_scale_tb;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         sum_valid;
  logic [67:0]  sum_data;
  logic [7:0]   sum_row;
  logic [15:0]  sum_scale;
  logic         sum_first_group;
  logic         sum_last_group;
  logic         sum_job_last;
  logic         chunk_valid;
  logic [7:0]   chunk_row;
  logic         chunk_first_group;
  logic         chunk_last_group;
  logic         chunk_job_last;
  logic [127:0] product_data;
  logic         scale_busy;

  always #1 clk = ~clk;

  group_scale dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .job_abort         (1'b0),
    .sum_valid         (sum_valid),
    .sum_data          (sum_data),
    .sum_row           (sum_row),
    .sum_scale         (sum_scale),
    .sum_first_group   (sum_first_group),
    .sum_last_group    (sum_last_group),
    .sum_job_last      (sum_job_last),
    .mac_busy          (1'b0),
    .chunk_valid       (chunk_valid),
    .chunk_row         (chunk_row),
    .chunk_first_group (chunk_first_group),
    .chunk_last_group  (chunk_last_group),
    .chunk_job_last    (chunk_job_last),
    .product_data      (product_data),
    .scale_busy        (scale_busy)
  );

  // MONITOR
  // A chunk's product follows it by three cycles, and chunks leave on
  // alternate cycles only.
  logic [42:0] sent [$];       // row, flags, expected product
  logic [42:0] offered [$];
  logic [42:0] due [3];
  logic [2:0]  due_valid = '0;
  int          cycle = 0;
  int          last_chunk_cycle = -1;
  int          checked = 0;
  int          errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (due_valid[2]) begin
        checked++;
        for (int t = 0; t < 4; t++)
          if (product_data[32*t +: 32] !== due[2][31:0]) begin
            errors++;
            if (errors <= 10)
              $display("mismatch: token %0d gave %h, expected %h", t, product_data[32*t +: 32], due[2][31:0]);
          end
      end
      due[2]    <= due[1];
      due[1]    <= due[0];
      due_valid <= {due_valid[1:0], chunk_valid};
      if (chunk_valid) begin
        logic [42:0] vector;
        vector = sent.pop_front();
        if ({chunk_row, chunk_first_group, chunk_last_group, chunk_job_last} !== vector[42:32]) begin
          errors++;
          $display("chunk fields %h, expected %h", {chunk_row, chunk_first_group, chunk_last_group, chunk_job_last}, vector[42:32]);
        end
        if (last_chunk_cycle >= 0 && ((cycle - last_chunk_cycle) % 2 != 0)) begin
          errors++;
          $display("chunks %0d cycles apart", cycle - last_chunk_cycle);
        end
        last_chunk_cycle = cycle;
        due[0] <= vector;
      end
    end
  end

  // STIMULUS
  // The file holds one vector a line: the 17-bit sum, the BF16 scale and the
  // expected FP32 product in hex. Sums come two or more cycles apart.
  initial begin
    string       path;
    int          file;
    logic [16:0] value;
    logic [15:0] scale;
    logic [31:0] product;
    logic [10:0] fields;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors= file given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);

    rst_n     = 1'b0;
    sum_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while ($fscanf(file, "%h %h %h\n", value, scale, product) == 3) begin
      fields = 11'($urandom);
      @(negedge clk);
      sum_valid       = 1'b1;
      sum_data        = {4{value}};
      sum_scale       = scale;
      {sum_row, sum_first_group, sum_last_group, sum_job_last} = fields;
      sent.push_back({fields, product});
      @(negedge clk);
      sum_valid = 1'b0;
      sum_data  = 'x;
      sum_scale = 'x;
      if ($urandom_range(0, 7) == 0)
        repeat ($urandom_range(1, 3)) @(negedge clk);
    end
    $fclose(file);

    repeat (8) @(negedge clk);
    if (scale_busy)
      $fatal(1, "busy after the last chunk");
    if (checked == 0 || sent.size() != 0)
      $fatal(1, "%0d products checked, %0d never offered", checked, sent.size());
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors in %0d products", errors, checked);
    $display("PASS: %0d products", checked);
    $finish;
  end

endmodule
