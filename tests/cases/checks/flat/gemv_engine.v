module gemv_engine (clk, w_tvalid, w_tready);
 input clk;
 input w_tvalid;
 output w_tready;

 wire [3:0] done;

 gemv_slice u_slice0 (.clk(clk), .job_start(w_tvalid), .job_done(done[0]));
 gemv_slice u_slice1 (.clk(clk), .job_start(done[0]), .job_done(done[1]));
 gemv_slice u_slice2 (.clk(clk), .job_start(done[1]), .job_done(done[2]));
 gemv_slice u_slice3 (.clk(clk), .job_start(done[2]), .job_done(done[3]));
 BUFx2_ASAP7_75t_R ready_buffer (.A(done[3]), .Y(w_tready));
endmodule
