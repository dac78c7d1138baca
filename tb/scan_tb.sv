// Scan flush of a stitched netlist: every chain returns its shifted pattern after exactly its length.
`timescale 1ns/1ps

module scan_tb;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int  PATTERN_BITS = 96;

  logic shift_clk = 1'b0;
  always #(SHIFT_PERIOD / 2) shift_clk = ~shift_clk;

  // The included file declares CHAINS, LENGTHS, INVERTS, scan_in and scan_out, and
  // instantiates the stitched netlist as dut, with every clock on shift_clk, scan_en
  // high, resets inactive and every other input low.
  `include "scan_dut.svh"

  int longest = 0;
  int edges = 0;
  bit patterns [CHAINS][];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_bad [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTHS[chain] > longest)
        longest = LENGTHS[chain];
      patterns[chain] = new [PATTERN_BITS];
      foreach (patterns[chain][index])
        patterns[chain][index] = $urandom_range(1, 0);
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_bad[chain] = -1;
    end
  end

  // SHIFT
  // Bit k is presented before edge k, so after edge m the chain's last stage holds
  // bit m - length + 1. Inputs change just after an edge and outputs are sampled just
  // before the next one, while a lockup latch at the end of a chain is open.
  // Before the pattern arrives the chain shows its unknown start state, which is not
  // compared.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = patterns[chain][0];
    repeat (longest + PATTERN_BITS) begin
      @(posedge shift_clk);
      #(SHIFT_PERIOD * 0.1);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = edges + 1 < PATTERN_BITS ? patterns[chain][edges + 1] : 1'b0;
      #(SHIFT_PERIOD * 0.8);
      for (int chain = 0; chain < CHAINS; chain++)
        sample(chain);
      edges++;
    end
    report();
    $finish;
  end

  task automatic sample(int chain);
    int bit_index = edges - LENGTHS[chain] + 1;
    logic value = scan_out[chain];
    if (bit_index < 0 || bit_index >= PATTERN_BITS)
      return;
    compared[chain]++;
    if ($isunknown(value)) begin
      unknowns[chain]++;
      if (first_bad[chain] < 0)
        first_bad[chain] = edges;
    end else if ((value ^ INVERTS[chain]) != patterns[chain][bit_index]) begin
      mismatches[chain]++;
      if (first_bad[chain] < 0)
        first_bad[chain] = edges;
    end
  endtask

  function automatic void report();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] == PATTERN_BITS && mismatches[chain] == 0 && unknowns[chain] == 0) begin
        $display("PASS scan chain %0d: %0d bits out after %0d shifts%s", chain, PATTERN_BITS,
                 LENGTHS[chain], INVERTS[chain] ? ", inverted" : "");
      end else begin
        $display("FAIL scan chain %0d: length %0d, %0d of %0d bits wrong and %0d unknown, first at edge %0d",
                 chain, LENGTHS[chain], mismatches[chain], compared[chain], unknowns[chain], first_bad[chain]);
        failed++;
      end
    end
    if (failed)
      $error("scan: %0d of %0d chains failed", failed, CHAINS);
    else
      $display("scan: %0d chains passed", CHAINS);
  endfunction

endmodule
