module stream_wait_check #(
  parameter logic [7:0] ADDRESS = 8'd9,
  parameter logic [7:0] STATUS  = 8'd1
) (
  input logic        clk,
  input logic        rst_n,          // core reset as the register file sees it
  input logic        busy,
  input logic        start,          // START accepted in this cycle
  input logic        w_tvalid,
  input logic        r_tvalid,
  input logic        r_tready,
  input logic        r_tlast,
  input logic        access,
  input logic        access_write,
  input logic [7:0]  access_addr,
  input logic [31:0] access_rdata
);

  localparam longint LIMIT = 64'hFFFF_FFFF;

  // REFERENCE COUNT
  // total holds the counted cycles of the job up to this cycle, and delayed the totals of the two
  // cycles before it, oldest first. A read in cycle n returns delayed[0].
  longint unsigned total = 0;
  longint unsigned delayed [2] = '{0, 0};
  longint unsigned cycle = 0;
  longint unsigned expected;

  // what the runs reached
  int unsigned reads = 0;
  int unsigned reads_after_end [5] = '{0, 0, 0, 0, 0};   // reads 2 cycles before to 2 after a job's last cycle
  int unsigned jobs_ended = 0;

  // state for the checks of BUSY
  logic            busy_before = 1'b0;
  bit              start_before = 1'b0;
  int unsigned     ending = 0;          // cycles since the last result beat was taken, 0 for none
  longint unsigned last_end = 0;
  bit              ended_once = 1'b0;
  longint unsigned busy_reads [$];     // cycles of reads while BUSY was 1, until BUSY falls
  logic [31:0]     busy_read_values [$];
  bit              status_pending = 1'b0;
  bit              in_reset = 1'b1;
  bit              reset_read_pending = 1'b0;
  longint unsigned reset_end = 0;

  task automatic note_read_position(input longint unsigned read_cycle, input logic [31:0] value);
    if (read_cycle + 2 >= last_end && read_cycle <= last_end + 2) begin
      reads_after_end[read_cycle + 2 - last_end]++;
      $display("stream_wait_check: STREAM_WAIT read %0d in cycle %0d, the job's last cycle being %0d", value, read_cycle, last_end);
    end
  endtask

  always @(negedge clk) begin
    cycle++;

    if (rst_n !== 1'b1) begin
      total          = 0;
      delayed        = '{0, 0};
      ending         = 0;
      status_pending = 1'b0;
      in_reset       = 1'b1;
      busy_reads.delete();
      busy_read_values.delete();
    end else begin
      if (in_reset) begin
        in_reset           = 1'b0;
        reset_end          = cycle;
        reset_read_pending = 1'b1;
      end

      // BUSY against the START and the last result beat
      if (start_before && busy !== 1'b1)
        gemv_engine_tb.fail($sformatf("%m: BUSY is not 1 in the cycle after START was accepted"));
      if (ending == 1 && busy !== 1'b1)
        gemv_engine_tb.fail($sformatf("%m: BUSY is not 1 in the cycle after the last result beat"));
      if (ending == 2 && busy === 1'b1 && !start_before)
        gemv_engine_tb.fail($sformatf("%m: BUSY is still 1 in the second cycle after the last result beat"));
      ending = ending == 1 ? 2 : 0;
      if (busy === 1'b1 && r_tvalid === 1'b1 && r_tready === 1'b1 && r_tlast === 1'b1)
        ending = 1;
      if (status_pending && busy === 1'b1)
        gemv_engine_tb.fail($sformatf("%m: STATUS read BUSY as 0 in a cycle that was not the job's last"));
      status_pending = 1'b0;

      // end of a job, however it ended
      if (busy_before === 1'b1 && busy !== 1'b1) begin
        jobs_ended++;
        last_end   = cycle - 1;
        ended_once = 1'b1;
        foreach (busy_reads[i])
          note_read_position(busy_reads[i], busy_read_values[i]);
        busy_reads.delete();
        busy_read_values.delete();
      end

      // an accepted START clears the count
      if (start === 1'b1) begin
        total   = 0;
        delayed = '{0, 0};
      end

      // register reads
      if (access === 1'b1 && reset_read_pending) begin
        $display("stream_wait_check: first register access %0d cycles after the core reset ended", cycle - reset_end);
        reset_read_pending = 1'b0;
      end
      if (access === 1'b1 && access_write === 1'b0 && access_addr == STATUS && access_rdata[0] !== busy) begin
        if (busy === 1'b1 && access_rdata[0] === 1'b0)
          status_pending = 1'b1;
        else
          gemv_engine_tb.fail($sformatf("%m: STATUS read BUSY as %b while it was %b", access_rdata[0], busy));
      end
      if (access === 1'b1 && access_write === 1'b0 && access_addr == ADDRESS) begin
        reads++;
        expected = delayed[0];
        if (access_rdata !== expected[31:0])
          gemv_engine_tb.fail($sformatf("%m: STREAM_WAIT read %0d in cycle %0d, expected %0d", access_rdata, cycle, expected));
        if (busy === 1'b1) begin
          busy_reads.push_back(cycle);
          busy_read_values.push_back(access_rdata);
          if (busy_reads.size() > 3) begin
            void'(busy_reads.pop_front());
            void'(busy_read_values.pop_front());
          end
        end else if (ended_once) begin
          note_read_position(cycle, access_rdata);
        end
      end

      // counted cycle
      if (start !== 1'b1 && busy === 1'b1 && w_tvalid === 1'b0 && total < LIMIT)
        total++;
      delayed = '{delayed[1], total};
    end

    busy_before  = busy;
    start_before = rst_n === 1'b1 && start === 1'b1;
  end

  final begin
    $display("stream_wait_check: %0d STREAM_WAIT reads checked over %0d jobs; reads 2 and 1 cycles before a job's last cycle %0d %0d, in it %0d, 1 and 2 cycles after it %0d %0d",
             reads, jobs_ended, reads_after_end[0], reads_after_end[1], reads_after_end[2], reads_after_end[3], reads_after_end[4]);
    if (reads == 0)
      $error("%m: no STREAM_WAIT read reached the register file, so the count was never checked");
    if (gemv_engine_tb.test_name == "stream_wait" && reads_after_end[2] == 0)
      $error("%m: no STREAM_WAIT read landed in the last cycle of a job");
  end

endmodule

bind gemv_engine stream_wait_check u_stream_wait_check (
  .clk          (clk),
  .rst_n        (u_reg_file.rst_n),
  .busy         (u_job_ctrl.busy),
  .start        (u_job_ctrl.status_start),
  .w_tvalid     (w_tvalid),
  .r_tvalid     (r_tvalid),
  .r_tready     (r_tready),
  .r_tlast      (r_tlast),
  .access       (u_reg_file.access),
  .access_write (u_reg_file.access_write),
  .access_addr  (u_reg_file.access_addr),
  .access_rdata (u_reg_file.access_rdata)
);
