module gemv_slice (clk, rst_n, strm_ready, tile_ready, res_valid, job_alive, job_mac, job_done, job_error);
 input clk;
 input rst_n;
 output strm_ready;
 output tile_ready;
 output res_valid;
 output job_alive;
 output job_mac;
 output job_done;
 output job_error;

 wire high;
 wire low;
 wire alive_d;

 TIEHIx1_ASAP7_75t_R tie_high (.H(high));
 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 NAND2x1_ASAP7_75t_R alive_gate (.A(rst_n), .B(high), .Y(alive_d));
 DFFHQNx1_ASAP7_75t_R alive_reg (.CLK(clk), .D(alive_d), .QN(job_alive));
 assign strm_ready = low;
 assign tile_ready = low;
 assign res_valid = low;
 assign job_mac = low;
 assign job_done = low;
 assign job_error = low;
endmodule
