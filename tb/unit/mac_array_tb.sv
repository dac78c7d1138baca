// Checks the exact chunk sums of mac_array on random and extreme weights and activations.
module mac_array_tb #(
  parameter int LANES = 16
);

  localparam int PARTS  = 32 / LANES;
  localparam int CHUNKS = 20000;

  logic                 clk = 1'b0;
  logic                 rst_n;
  logic                 mac_valid;
  logic [4*LANES-1:0]   mac_weights;
  logic [1:0]           mac_part;
  logic [7:0]           mac_row;
  logic [15:0]          mac_scale;
  logic                 mac_first_group;
  logic                 mac_last_group;
  logic                 mac_job_last;
  logic [32*LANES-1:0]  act_data;
  logic                 sum_valid;
  logic [67:0]          sum_data;
  logic [7:0]           sum_row;
  logic [15:0]          sum_scale;
  logic                 sum_first_group;
  logic                 sum_last_group;
  logic                 sum_job_last;
  logic                 mac_busy;

  always #1 clk = ~clk;

  mac_array #(.LANES(LANES)) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .job_abort       (1'b0),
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

  // REFERENCE
  logic [94:0] expected [$];     // sums, row, scale, flags
  int          checked = 0;
  int          errors = 0;

  function automatic logic signed [3:0] pick_weight(input int mode);
    case (mode)
      0: return 4'(-8);
      1: return 4'(7);
      2: return ($urandom_range(0, 1) != 0) ? 4'(-8) : 4'(7);
      default: return 4'($urandom);
    endcase
  endfunction

  function automatic logic signed [7:0] pick_act(input int mode);
    case (mode)
      0: return 8'(-128);
      1: return 8'(127);
      2: return ($urandom_range(0, 1) != 0) ? 8'(-128) : 8'(127);
      default: return 8'($urandom);
    endcase
  endfunction

  always @(posedge clk) begin
    if (rst_n && sum_valid) begin
      logic [94:0] want;
      want = expected.pop_front();
      checked++;
      if ({sum_data, sum_row, sum_scale, sum_first_group, sum_last_group, sum_job_last} !== want) begin
        errors++;
        if (errors <= 10)
          $display("chunk %0d: got %h, expected %h", checked,
                   {sum_data, sum_row, sum_scale, sum_first_group, sum_last_group, sum_job_last}, want);
      end
    end
  end

  // STIMULUS
  // Chunks come back to back in runs, as in a round, with gaps between runs.
  initial begin
    rst_n     = 1'b0;
    mac_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      logic signed [3:0]  weight [32];
      logic signed [7:0]  act [32][4];
      logic signed [16:0] sums [4];
      logic [7:0]         row;
      logic [15:0]        scale;
      logic [2:0]         flags;
      int                 weight_mode;
      int                 act_mode;

      weight_mode = (chunk % 7 < 3) ? chunk % 7 : 3;
      act_mode    = (chunk % 5 < 3) ? chunk % 5 : 3;
      row         = 8'($urandom);
      scale       = 16'($urandom);
      flags       = 3'($urandom);
      for (int t = 0; t < 4; t++)
        sums[t] = 17'sd0;
      for (int k = 0; k < 32; k++) begin
        weight[k] = pick_weight(weight_mode);
        for (int t = 0; t < 4; t++) begin
          act[k][t] = pick_act(act_mode);
          sums[t]   = sums[t] + 17'(weight[k] * act[k][t]);
        end
      end
      expected.push_back({sums[3], sums[2], sums[1], sums[0], row, scale, flags});

      for (int p = 0; p < PARTS; p++) begin
        @(negedge clk);
        mac_valid = 1'b1;
        mac_part  = 2'(p);
        mac_row   = row;
        mac_scale = scale;
        {mac_first_group, mac_last_group, mac_job_last} = flags;
        for (int l = 0; l < LANES; l++) begin
          mac_weights[4*l +: 4] = weight[LANES*p + l];
          for (int t = 0; t < 4; t++)
            act_data[32*l + 8*t +: 8] = act[LANES*p + l][t];
        end
      end
      if ($urandom_range(0, 15) == 0) begin
        @(negedge clk);
        mac_valid   = 1'b0;
        mac_weights = 'x;
        act_data    = 'x;
        mac_part    = 'x;
        repeat ($urandom_range(0, 4)) @(negedge clk);
      end
    end
    @(negedge clk);
    mac_valid = 1'b0;
    repeat (6) @(negedge clk);

    if (mac_busy)
      $fatal(1, "busy after the last chunk");
    if (checked != CHUNKS)
      $fatal(1, "%0d of %0d chunks came out", checked, CHUNKS);
    if (errors != 0)
      $fatal(1, "FAIL: %0d of %0d chunk sums wrong", errors, checked);
    $display("PASS: %0d chunk sums, LANES %0d", checked, LANES);
    $finish;
  end

endmodule
