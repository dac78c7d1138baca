module gemv_engine (a_ready, a_valid, clk, idle, r_tlast, r_tready, r_tvalid, reg_ack, reg_clk, reg_req,
    reg_rst_n, reg_we, rst_n, scan_en, w_tlast, w_tready, w_tvalid, a_data, r_tdata, reg_addr, reg_rdata,
    reg_wdata, scan_in, scan_out, w_tdata, w_tdest, w_tuser);
 output a_ready;
 input a_valid;
 input clk;
 output idle;
 output r_tlast;
 input r_tready;
 output r_tvalid;
 output reg_ack;
 input reg_clk;
 input reg_req;
 input reg_rst_n;
 input reg_we;
 input rst_n;
 input scan_en;
 input w_tlast;
 output w_tready;
 input w_tvalid;
 input [127:0] a_data;
 output [127:0] r_tdata;
 input [7:0] reg_addr;
 output [31:0] reg_rdata;
 input [31:0] reg_wdata;
 input [16:0] scan_in;
 output [16:0] scan_out;
 input [255:0] w_tdata;
 input [1:0] w_tdest;
 input [1:0] w_tuser;

 wire low;
 wire idle_n;

 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 // The idle flop toggles without a reset, so it stays unknown.
 DFFHQNx1_ASAP7_75t_R idle_reg (.CLK(clk), .D(idle), .QN(idle_n));
 INVx1_ASAP7_75t_R idle_inverter (.A(idle_n), .Y(idle));
 gemv_slice u_slice0 (.clk(clk), .rst_n(rst_n));
 gemv_slice u_slice1 (.clk(clk), .rst_n(rst_n));
 gemv_slice u_slice2 (.clk(clk), .rst_n(rst_n));
 gemv_slice u_slice3 (.clk(clk), .rst_n(rst_n));
 assign a_ready = low;
 assign r_tlast = low;
 assign r_tvalid = low;
 assign reg_ack = low;
 assign w_tready = low;
 assign r_tdata = 128'd0;
 assign reg_rdata = 32'd0;
 assign scan_out = 17'd0;
endmodule
