module scan_block (clk, rst_n, scan_en, d, q, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input d;
 output q;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire n0;
 wire n1;
 wire n3;
 wire n4;
 wire held;
 wire d_reset;

 AND2x2_ASAP7_75t_R reset_gate (.A(d), .B(rst_n), .Y(d_reset));
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d_reset), .SE(scan_en), .SI(scan_in[0]), .QN(n0));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(n0), .SE(scan_en), .SI(n0), .QN(n1));
 SDFHx1_ASAP7_75t_L f2 (.CLK(clk), .D(n1), .SE(scan_en), .SI(n1), .QN(q));
 BUFx2_ASAP7_75t_R scan_out_buffer (.A(q), .Y(scan_out[0]));
 SDFHx2_ASAP7_75t_SL f3 (.CLK(clk), .D(q), .SE(scan_en), .SI(scan_in[1]), .QN(n3));
 SDFHx1_ASAP7_75t_R f4 (.CLK(clk), .D(n3), .SE(scan_en), .SI(n3), .QN(n4));
 DLLx1_ASAP7_75t_R lockup0 (.CLK(clk), .D(n4), .Q(held));
 SDFHx1_ASAP7_75t_R \f5[0]$_DFF_P_  (.CLK(clk), .D(n4), .SE(scan_en), .SI(held), .QN(scan_out[1]));
 TAPCELL_ASAP7_75t_R tap0 ();
endmodule
