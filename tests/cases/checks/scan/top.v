module scan_top (clk, rst_n, scan_en, d, q, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input d;
 output q;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire t0_out;
 wire block_q;
 wire [1:0] block_out;

 SDFHx1_ASAP7_75t_R t0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(t0_out));
 scan_block u_block (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .d(t0_out), .q(block_q),
    .scan_in({scan_in[1], t0_out}), .scan_out(block_out));
 SDFHx1_ASAP7_75t_R t1 (.CLK(clk), .D(block_q), .SE(scan_en), .SI(block_out[0]), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R t2 (.CLK(clk), .D(block_q), .SE(scan_en), .SI(block_out[1]), .QN(q));
 assign scan_out[1] = q;
endmodule
