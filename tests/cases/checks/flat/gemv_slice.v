module gemv_slice (clk, job_start, job_done);
 input clk;
 input job_start;
 output job_done;

 wire start_n;

 DFFHQNx1_ASAP7_75t_R start_reg (.CLK(clk), .D(job_start), .QN(start_n));
 INVx1_ASAP7_75t_R done_inverter (.A(start_n), .Y(job_done));
endmodule
