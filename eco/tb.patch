diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -4,9 +4,10 @@ Top-level testbench
 ``gemv_engine_tb.sv`` drives the whole engine from its ports and checks it
 against doc/interface.rst. The expected results come from the case folders in
 tests/cases/, which the reference model writes. The bench never looks inside
-the design, so the same runs serve the RTL and the netlists. The one check that
-does look inside, ``root_gate_check.sv``, is bound into each ``gemv_slice`` of
-the RTL. tb/bench.f lists it, and netlist runs leave it out.
+the design, so the same runs serve the RTL and the netlists. Two checks do look
+inside and are bound into the RTL: ``root_gate_check.sv`` into each
+``gemv_slice`` and ``stream_wait_check.sv`` into ``gemv_engine``. tb/bench.f
+lists them, and netlist runs leave them out.
 
 Each run is selected with ``+test=NAME``. A run passes when its last line is
 ``BENCH PASS``. Every failed check prints a ``BENCH FAIL`` line with the clk
@@ -26,7 +27,12 @@ Runs
      - Prints ``FIGURE weights_per_cycle`` (M * K over MAC_CYCLES) and
        ``FIGURE stream_bits_per_weight``, and fails below 63.4 weights a cycle.
        ``FIGURE busy_start_ns`` and ``busy_end_ns`` bound the job for the
-       power measurement. No random stalls.
+       power measurement. No random stalls. The stream starts 64 cycles after
+       START has been read back as BUSY, so ``w_tvalid`` is low in the first
+       cycles of the job and again after the last beat. Both pauses lie
+       outside the MAC window and cost no throughput; a pause inside the
+       stream would, because the stream needs a beat every cycle at 4 bits a
+       weight. ``FIGURE stream_wait_cycles`` is the final STREAM_WAIT.
    * - ``k32_m1024``
      - k32_m1024
      - Every round is the first and last of its block, at the throughput goal.
@@ -79,6 +85,18 @@ Runs
        offered while the first runs, ABORT mid-job followed by the rest of the
        old stream, ABORT and START in one write, ABORT while not BUSY, and the
        load pointer returning to 0 at START.
+   * - ``stream_wait``
+     - small_a, k32_m1024, err_dims, err_offset
+     - STREAM_WAIT as the first access after power-up and after each reset.
+       Ten small_a jobs whose last result beat is held and then released 4 to
+       13 clk edges after ``reg_req`` rises for a STREAM_WAIT read, so that
+       the read lands from before the job's last cycle to after it. A stream
+       with three pauses of 11 cycles after START. A rejected START, ABORT
+       while not BUSY, START while BUSY (with an M that a START would reject)
+       and writes to STREAM_WAIT, which leave it unchanged. ABORT with a beat offered throughout, after two pauses,
+       which must read exactly 22. An error, ``reg_rst_n`` alone in mid-job
+       during a STREAM_WAIT read, and ``rst_n`` alone in mid-job with a read
+       arriving during the reset.
 
 Common checks, in every run:
 
@@ -101,6 +119,9 @@ Common checks, in every run:
   ``reg_ack`` once reset has acted, nor on a valid result beat (this matters
   in the four-state simulator).
 * MAC_CYCLES is at least M * K / 64 after every completed job.
+* Every STREAM_WAIT read lies within the bounds described below, and reads
+  after a job has ended return the same value until the next accepted START.
+  A rejected START leaves STREAM_WAIT and MAC_CYCLES unchanged.
 * A watchdog fails the run after 4,000 cycles without a transfer on any port,
   and a job that stays BUSY past a limit set by its size.
 * In the RTL, the root clock gate of each slice closes once the slice is idle
@@ -142,6 +163,48 @@ at edge 6, so the gate passes edge 7 and stops. The other events end sooner:
 ABORT and START come in one write, because no stream or tile follows that
 start for seven cycles. So 7 is exact.
 
+STREAM_WAIT
+-----------
+
+The bench cannot see BUSY, so it keeps a lower and an upper bound on the count
+from what it drives and sees, cycle by cycle. BUSY is taken as possible from
+the raising of ``reg_req`` for an accepted START and as certain from its
+acknowledge. It stays certain until the request of an ABORT and possible
+until a STATUS read returns BUSY as 0. A completed job ends exactly in the
+cycle after its last result beat. An error can stop a job at any time, so an
+error job adds nothing to the lower bound. A cycle with ``w_tvalid`` low adds
+one to each bound in which BUSY is counted. A read carried out by the core in
+cycle n returns the count up to n - 2, and the core carries it out after the
+``reg_clk`` edge that raised ``reg_req`` and before the one that sees
+``reg_ack``, so the read must lie between the least lower bound and the
+greatest upper bound over that window. The bounds meet wherever a beat is
+offered in every uncertain cycle: in jobs whose stream is sent before START
+and that complete, and in the ``stream_wait`` run's ABORT. Elsewhere they lie
+about 35 cycles apart, the width of the START handshake, and the lower bound
+of an error job is 0.
+
+``stream_wait_check.sv`` is exact. It takes BUSY and the accepted START from
+``u_job_ctrl`` (``busy``, ``status_start``) and the core side of every
+register access from ``u_reg_file``, counts the cycles with BUSY at 1 and
+``w_tvalid`` at 0 as the reference model does, and compares each STREAM_WAIT
+read with the count two cycles before it. It also checks that BUSY is 1 in
+the cycle after an accepted START and in the cycle after the last result beat
+and 0 in the one after that, and that STATUS returns BUSY as it is in the
+cycle of the read, except in the job's last cycle. It prints every read that
+lands from two cycles before a job's last cycle to two after it, and the
+``stream_wait`` run fails if none landed in the last cycle itself.
+
+The stop at 0xFFFF_FFFF takes 2^32 counted cycles, about half an hour of
+simulation even for the register file alone, so it is shown by the unit bench
+``unit/stream_wait_tb.sv`` on ``reg_file`` from a count that is already there. That run starts with
+every flop at 1 and no reset (Verilator's ``+verilator+rand+reset+1``), which
+puts the count at its stop inside a running job. It checks that the count
+stays at 0xFFFF_FFFF while cycles are counted, after the job ends by
+completion, ABORT or error (``+end=done``, ``abort`` or ``error``), after a
+rejected START and after a write, and that an accepted START and the core
+reset clear it. The run fails if the count does not start at the stop, so it
+cannot run in the four-state simulator, which starts every flop at X.
+
 SRAM models
 -----------
 
@@ -177,15 +240,16 @@ four-state simulator, and the right one held in both simulators.
      - 10 of 11 runs fail on an early result beat (X in the four-state
        simulator, wrong values in Verilator), and ``reg_reset`` passes
 
-The sign-off bench is ``gemv_engine_tb.sv`` alone, so the root clock gate check
-does not run there. Sign-off takes the SRAM models from ``models/`` for both
+The sign-off bench is ``gemv_engine_tb.sv`` alone, so neither the root clock
+gate check nor the STREAM_WAIT check runs there. Sign-off takes the SRAM models from ``models/`` for both
 macros, so its mutant check should now catch the stream buffer mutant. That
 check has not been rerun.
 
 Running
 -------
 
-Runs start from the repository's root. The four-state simulator takes
+Runs start from the repository's root, or for the changed design from
+build/eco/src, which ``make eco-sources`` fills. The four-state simulator takes
 tb/bench.f with ``gemv_engine_tb`` as its top and the run's plusargs, and
 tools/README.rst gives its command. Verilator builds the same file list, and
 the binary then takes one run at a time::
@@ -195,4 +259,8 @@ the binary then takes one run at a time::
     build/bench/obj/gemv_engine_tb +test=workload +period_ns=0.714
 
 The build takes about a minute and a half, and every run takes under a
-second of wall time in Verilator.
+second of wall time in Verilator. The STREAM_WAIT unit bench builds on its own::
+
+    verilator --binary --timing -Wno-fatal -y rtl tb/unit/stream_wait_tb.sv \
+        --top-module stream_wait_tb --Mdir build/bench/unit -o stream_wait_tb
+    build/bench/unit/stream_wait_tb +verilator+rand+reset+1 +end=abort
diff --git a/tb/bench.f b/tb/bench.f
--- a/tb/bench.f
+++ b/tb/bench.f
@@ -4,3 +4,4 @@
 +libext+.sv+.v
 tb/gemv_engine_tb.sv
 tb/root_gate_check.sv
+tb/stream_wait_check.sv
diff --git a/tb/gemv_engine_tb.sv b/tb/gemv_engine_tb.sv
--- a/tb/gemv_engine_tb.sv
+++ b/tb/gemv_engine_tb.sv
@@ -12,6 +12,7 @@ module gemv_engine_tb;
   localparam logic [7:0] REG_CODE_SYMBOL_LO = 8'd6;
   localparam logic [7:0] REG_CODE_SYMBOL_HI = 8'd7;
   localparam logic [7:0] REG_MAC_CYCLES     = 8'd8;
+  localparam logic [7:0] REG_STREAM_WAIT    = 8'd9;
 
   localparam logic [31:0] CTRL_START     = 32'h1;
   localparam logic [31:0] CTRL_ABORT     = 32'h2;
@@ -22,9 +23,15 @@ module gemv_engine_tb;
   // CHECK LIMITS
   localparam real    RATE_GOAL      = 63.4;     // weights a cycle over the MAC window
   localparam int     WAKE_CYCLES    = 4;
+  localparam int     STREAM_DELAY   = 64;       // cycles from START to the workload's stream
+  localparam int     PAUSE_CYCLES   = 11;       // cycles of each pause in the stream_wait run
+  localparam int     END_FIRST      = 4;        // clk edges from reg_req to the release of the last
+  localparam int     END_LAST       = 13;       // result beat, swept over the jobs of the stream_wait run
   localparam int     PROGRESS_LIMIT = 4000;     // clk cycles without a transfer on any port
   localparam int     REG_LIMIT      = 400;      // reg_clk cycles for one handshake phase
   localparam longint RUN_LIMIT      = 2000000;  // clk cycles in one run
+  localparam longint WAIT_LIMIT     = 64'hFFFF_FFFF;
+  localparam int     WAIT_HISTORY   = 16384;    // clk cycles of STREAM_WAIT bounds kept for reads
 
   localparam int FILE_ACT    = 0;
   localparam int FILE_STREAM = 1;
@@ -192,6 +199,9 @@ module gemv_engine_tb;
   int unsigned  weight_accepted = 0;
   int unsigned  weight_limit    = '1;   // the source pauses once this many beats are taken
   int unsigned  weight_waits    = 0;    // cycles in which an offered beat was not taken
+  int unsigned  weight_pause_at [$];   // accepted beat counts after which the source pauses
+  int unsigned  weight_pause    = 0;    // cycles of each pause
+  int unsigned  weight_paused   = 0;    // cycles left of the current pause
   logic [263:0] weight_beat;
 
   always @(posedge clk) begin
@@ -201,7 +211,14 @@ module gemv_engine_tb;
       weight_waits++;
     if (w_tvalid !== 1'b1 || w_tready === 1'b1) begin
       weight_random = next_random(weight_random);
-      if (weight_queue.size() != 0 && weight_accepted < weight_limit && weight_random % 100 >= weight_gap_percent) begin
+      if (weight_paused == 0 && weight_pause_at.size() != 0 && weight_accepted >= weight_pause_at[0]) begin
+        void'(weight_pause_at.pop_front());
+        weight_paused = weight_pause;
+      end
+      if (weight_paused != 0) begin
+        weight_paused--;
+        w_tvalid <= 1'b0;
+      end else if (weight_queue.size() != 0 && weight_accepted < weight_limit && weight_random % 100 >= weight_gap_percent) begin
         weight_beat = weight_queue.pop_front();
         w_tdata  <= weight_beat[255:0];
         w_tlast  <= weight_beat[256];
@@ -247,6 +264,8 @@ module gemv_engine_tb;
   bit           job_window      = 1'b0; // a job is known to be running
   logic [127:0] expected_beat;
   bit           expected_tlast;
+  bit           result_hold     = 1'b0; // hold r_tready low before the beat numbered result_held
+  int unsigned  result_held     = 0;
 
   always @(posedge clk) begin
     if (core_armed && r_tvalid === 1'b1 && r_tready === 1'b1) begin
@@ -267,7 +286,7 @@ module gemv_engine_tb;
       result_index++;
     end
     result_random = next_random(result_random);
-    r_tready <= result_random % 100 >= result_stall_percent;
+    r_tready <= result_random % 100 >= result_stall_percent && !(result_hold && result_index == result_held);
   end
 
   // CORE-DOMAIN MONITOR
@@ -376,6 +395,114 @@ module gemv_engine_tb;
     end
   end
 
+  // STREAM_WAIT BOUNDS
+  // BUSY is not seen from the ports, so the bench keeps a lower and an upper bound on the count,
+  // from the register handshakes and the last result beat.
+  bit              wait_maybe       = 1'b0;   // BUSY may be 1 in this cycle
+  bit              wait_sure        = 1'b0;   // BUSY is certainly 1
+  bit              wait_ending      = 1'b0;   // the last result beat was taken in the cycle before
+  bit              wait_error_job   = 1'b0;   // the running job is expected to stop on an error
+  bit              start_expected   = 1'b1;   // the next START is expected to be accepted
+  longint unsigned wait_low         = 0;      // counted cycles up to this one, at least
+  longint unsigned wait_high        = 0;      // and at most
+  longint unsigned wait_low_seen [WAIT_HISTORY];
+  longint unsigned wait_high_seen [WAIT_HISTORY];
+  longint unsigned wait_reset_cycle = 0;      // last cycle with rst_n low
+  longint unsigned wait_quiet_cycle = 0;      // BUSY is 0 from this cycle on, while wait_maybe is 0
+  longint unsigned host_request_cycle = 0;
+  longint unsigned host_answer_cycle  = 0;
+
+  always @(negedge clk) begin
+    if (rst_n !== 1'b1) begin
+      wait_low         = 0;
+      wait_high        = 0;
+      wait_maybe       = 1'b0;
+      wait_sure        = 1'b0;
+      wait_ending      = 1'b0;
+      wait_reset_cycle = cycle;
+      wait_quiet_cycle = cycle;
+    end else begin
+      if (wait_maybe && w_tvalid === 1'b0 && wait_high < WAIT_LIMIT)
+        wait_high++;
+      if (wait_sure && w_tvalid === 1'b0 && wait_low < WAIT_LIMIT)
+        wait_low++;
+      if (wait_ending) begin
+        wait_maybe       = 1'b0;
+        wait_sure        = 1'b0;
+        wait_ending      = 1'b0;
+        wait_quiet_cycle = cycle + 1;
+      end
+      if (wait_sure && r_tvalid === 1'b1 && r_tready === 1'b1 && r_tlast === 1'b1)
+        wait_ending = 1'b1;
+    end
+    wait_low_seen[cycle % WAIT_HISTORY]  = wait_low;
+    wait_high_seen[cycle % WAIT_HISTORY] = wait_high;
+  end
+
+  // Register requests seen by the STREAM_WAIT bounds, at the raising of reg_req.
+  task automatic wait_request(input bit write, input logic [7:0] address, input logic [31:0] data);
+    if (!write || address != REG_CTRL)
+      return;
+    if (data[0] && start_expected && (!wait_sure || data[1])) begin
+      wait_low         = 0;
+      wait_high        = 0;
+      wait_maybe       = 1'b1;
+      wait_sure        = 1'b0;
+      wait_ending      = 1'b0;
+    end else if (data[1]) begin
+      wait_sure = 1'b0;
+    end
+  endtask
+
+  // And at its acknowledge.
+  task automatic wait_answer(input bit write, input logic [7:0] address, input logic [31:0] data, input logic [31:0] value);
+    if (write && address == REG_CTRL && data[0] && start_expected && wait_maybe && !wait_error_job && (!wait_sure || data[1]))
+      wait_sure = 1'b1;
+    if (!write && address == REG_STATUS && value[0] === 1'b0 && wait_maybe) begin
+      wait_maybe       = 1'b0;
+      wait_sure        = 1'b0;
+      wait_ending      = 1'b0;
+      wait_quiet_cycle = cycle + 1;
+    end
+  endtask
+
+  // A read carried out by the core in cycle n returns the count up to n - 2. The core takes the
+  // request after the reg_clk edge that raised it and before the one that saw the acknowledge,
+  // and after any core reset in between.
+  longint unsigned wait_read_low  = 0;   // bounds of the last STREAM_WAIT read
+  longint unsigned wait_read_high = 0;
+
+  task automatic check_stream_wait(input logic [31:0] value, input longint unsigned requested, input longint unsigned answered);
+    longint unsigned first;
+    longint unsigned last;
+    first = requested > 0 ? requested - 1 : 0;
+    last  = answered > 2 ? answered - 2 : 0;
+    if (wait_reset_cycle >= first)
+      first = wait_reset_cycle;
+    wait_read_low  = WAIT_LIMIT;
+    wait_read_high = 0;
+    if (last < first || last - first >= WAIT_HISTORY) begin
+      fail($sformatf("STREAM_WAIT read between cycles %0d and %0d cannot be judged", requested, answered));
+      return;
+    end
+    for (longint unsigned n = first; n <= last; n++) begin
+      if (wait_low_seen[n % WAIT_HISTORY] < wait_read_low)
+        wait_read_low = wait_low_seen[n % WAIT_HISTORY];
+      if (wait_high_seen[n % WAIT_HISTORY] > wait_read_high)
+        wait_read_high = wait_high_seen[n % WAIT_HISTORY];
+    end
+    if ($isunknown(value) || 64'(value) < wait_read_low || 64'(value) > wait_read_high) begin
+      fail($sformatf("STREAM_WAIT read %0d, expected %0d to %0d", value, wait_read_low, wait_read_high));
+      return;
+    end
+
+    // A read after the job has ended gives the final count, which every later read must return.
+    if (!wait_maybe && first >= wait_quiet_cycle) begin
+      wait_low  = 64'(value);
+      wait_high = 64'(value);
+    end
+  endtask
+
   // REGISTER-DOMAIN MONITOR
   int unsigned reg_low_run       = 0;
   int unsigned reg_high_run      = 0;
@@ -479,6 +606,8 @@ module gemv_engine_tb;
         reg_read_active  = !host_write;
         host_waited      = 0;
         host_state       = HOST_REQUEST;
+        host_request_cycle = cycle;
+        wait_request(host_write, host_address, host_data);
       end
     end else if (host_state == HOST_REQUEST) begin
       host_waited++;
@@ -492,6 +621,8 @@ module gemv_engine_tb;
       end else if (reg_ack === 1'b1) begin
         host_read_data = reg_rdata;
         host_delay     = 0;
+        host_answer_cycle = cycle;
+        wait_answer(host_write, host_address, host_data, host_read_data);
         if (reg_stalls) begin
           reg_random = next_random(reg_random);
           host_delay = reg_random % 3;
@@ -536,6 +667,8 @@ module gemv_engine_tb;
     wait (!host_busy);
     read_data = host_read_data;
     completed = host_completed;
+    if (completed && !write && address == REG_STREAM_WAIT)
+      check_stream_wait(read_data, host_request_cycle, host_answer_cycle);
   endtask
 
   task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
@@ -742,10 +875,18 @@ module gemv_engine_tb;
     logic [31:0] status;
     logic [31:0] mac_before;
     logic [31:0] mac_after;
-    mac_before = '0;
-    if (!job.start_ok)
+    logic [31:0] wait_before;
+    logic [31:0] wait_after;
+    mac_before  = '0;
+    wait_before = '0;
+    if (!job.start_ok) begin
       reg_read(REG_MAC_CYCLES, mac_before);
+      reg_read(REG_STREAM_WAIT, wait_before);
+    end
+    start_expected = job.start_ok;
+    wait_error_job = job.status != STATUS_DONE;
     reg_write(REG_CTRL, CTRL_START);
+    start_expected = 1'b1;
     job_waits_start = weight_waits;
     reg_read(REG_STATUS, status);
     if (job.start_ok && job.status == STATUS_DONE && status === STATUS_BUSY && !result_last_seen)
@@ -759,6 +900,9 @@ module gemv_engine_tb;
       reg_read(REG_MAC_CYCLES, mac_after);
       if (mac_after !== mac_before)
         fail($sformatf("rejected START of %s changed MAC_CYCLES from %0d to %0d", job.name, mac_before, mac_after));
+      reg_read(REG_STREAM_WAIT, wait_after);
+      if (wait_after !== wait_before)
+        fail($sformatf("rejected START of %s changed STREAM_WAIT from %0d to %0d", job.name, wait_before, wait_after));
     end
   endtask
 
@@ -767,6 +911,7 @@ module gemv_engine_tb;
     longint unsigned limit;
     logic [31:0]     status;
     logic [31:0]     mac_cycles;
+    logic [31:0]     stream_wait;
     real             rate;
     real             bits;
     start_cycle = cycle;
@@ -789,13 +934,16 @@ module gemv_engine_tb;
       fail($sformatf("%s: MAC_CYCLES %0d is below the %0d cycles that 64 weights a cycle need", job.name, mac_cycles, job.weights / 64));
       return;
     end
+    reg_read(REG_STREAM_WAIT, stream_wait);
     rate = real'(job.weights) / real'(mac_cycles);
     bits = real'(job.stream_bits) / real'(job.weights);
     $display("JOB %s: %0d result beats, STATUS %h, MAC_CYCLES %0d, %0.2f weights a cycle, %0.3f stream bits a weight, %0d cycles of weight back-pressure after START",
              job.name, result_index, status, mac_cycles, rate, bits, weight_waits - job_waits_start);
+    $display("JOB %s: STREAM_WAIT %0d, bounds %0d to %0d", job.name, stream_wait, wait_read_low, wait_read_high);
     if (print_figures) begin
       $display("FIGURE weights_per_cycle %0.2f", rate);
       $display("FIGURE stream_bits_per_weight %0.3f", bits);
+      $display("FIGURE stream_wait_cycles %0d", stream_wait);
     end
     if (goal_applies && job.goal && rate < RATE_GOAL)
       fail($sformatf("%s: %0.2f weights a cycle, below the goal of %0.1f", job.name, rate, RATE_GOAL));
@@ -804,14 +952,19 @@ module gemv_engine_tb;
   // An error stops the job; the rest of its stream is still offered and must be discarded.
   task automatic do_finish_error_job(input job_t job);
     logic [31:0] status;
+    logic [31:0] stream_wait;
     poll_end(job, cycle, status);
     if (status !== job.status)
       fail($sformatf("%s: STATUS %h at the end, expected %h", job.name, status, job.status));
+    reg_read(REG_STREAM_WAIT, stream_wait);
+    if (job.start_ok)
+      $display("JOB %s: STREAM_WAIT %0d, bounds %0d to %0d", job.name, stream_wait, wait_read_low, wait_read_high);
     wait_stream_sent();
     drain_results();
     if (result_index != job.result_beats)
       fail($sformatf("%s: %0d result beats before the stop, expected %0d", job.name, result_index, job.result_beats));
     wait_idle(1000, $sformatf("after %s stopped", job.name));
+    reg_check(REG_STREAM_WAIT, stream_wait, $sformatf("STREAM_WAIT after %s stopped", job.name));
   endtask
 
   task automatic do_run_job(input string name, input bit stream_first, input bit goal_applies, input bit print_figures);
@@ -930,6 +1083,7 @@ module gemv_engine_tb;
     reg_check(REG_CODE_SYMBOL_LO, '0, what);
     reg_check(REG_CODE_SYMBOL_HI, '0, what);
     reg_check(REG_MAC_CYCLES, '0, what);
+    reg_check(REG_STREAM_WAIT, '0, what);
     reg_check(REG_CTRL, '0, what);
   endtask
 
@@ -946,6 +1100,9 @@ module gemv_engine_tb;
     run_job(name, stream_first, 1'b1, 1'b0);
   endtask
 
+  // The stream starts STREAM_DELAY cycles after START has been seen. The MAC window opens with the
+  // first round, so the delay costs no throughput, and STREAM_WAIT holds it and the cycles from
+  // the last beat to the end of the job.
   task automatic test_workload();
     job_t job;
     read_case("workload", job);
@@ -954,6 +1111,8 @@ module gemv_engine_tb;
     expect_results(job);
     start_job(job);
     $display("FIGURE busy_start_ns %0.3f", $realtime);
+    repeat (STREAM_DELAY)
+      @(posedge clk);
     push_stream(job);
     finish_job(job, 1'b1, 1'b1);
     $display("FIGURE busy_end_ns %0.3f", result_last_ns);
@@ -1023,21 +1182,25 @@ module gemv_engine_tb;
     reg_check(REG_CODE_SYMBOL_HI, 32'hf0e1_d2c3, "CODE_SYMBOL_HI");
     reg_write(REG_STATUS, '1);
     reg_write(REG_MAC_CYCLES, '1);
+    reg_write(REG_STREAM_WAIT, '1);
     reg_write(REG_CTRL, '0);
 
     // unlisted numbers, some of which alias listed ones in their low bits
-    reg_write(8'h09, '1);
+    reg_write(8'h0a, '1);
     reg_write(8'h12, 32'h0000_0155);
     reg_write(8'h83, 32'h0000_0aaa);
+    reg_write(8'h89, '1);
     reg_write(8'h80, CTRL_START);
     reg_write(8'hff, '1);
-    reg_check(8'h09, '0, "unlisted register");
+    reg_check(8'h0a, '0, "unlisted register");
     reg_check(8'h82, '0, "unlisted register");
+    reg_check(8'h89, '0, "unlisted register");
     reg_check(8'hff, '0, "unlisted register");
     reg_check(REG_ROWS, 32'h7ff, "ROWS after writes to unlisted numbers");
     reg_check(REG_COLS, 32'h3fff, "COLS after writes to unlisted numbers");
     reg_check(REG_STATUS, '0, "STATUS after writes to read-only and unlisted numbers");
     reg_check(REG_MAC_CYCLES, '0, "MAC_CYCLES after a write");
+    reg_check(REG_STREAM_WAIT, '0, "STREAM_WAIT after a write");
     reg_check(REG_CTRL, '0, "CTRL reads zero");
   endtask
 
@@ -1275,6 +1438,165 @@ module gemv_engine_tb;
     run_job("small_a", 1'b0, 1'b0, 1'b0);
   endtask
 
+  // STREAM_WAIT
+  // A stream sent before START keeps a beat offered through the START handshake, so with pauses
+  // placed after START the count is known exactly.
+  task automatic start_paused(input job_t job, input int unsigned pauses);
+    int unsigned first;
+    load_activations(job);
+    expect_results(job);
+    push_stream(job);
+    start_job(job);
+    first = weight_accepted;
+    weight_pause = PAUSE_CYCLES;
+    for (int unsigned i = 1; i <= pauses; i++)
+      weight_pause_at.push_back(first + 24 * i);
+  endtask
+
+  task automatic expect_exact_wait(input string what);
+    if (wait_read_low != wait_read_high)
+      fail($sformatf("%s: STREAM_WAIT should be known exactly, bounds %0d to %0d", what, wait_read_low, wait_read_high));
+  endtask
+
+  // The last result beat is held, and released a chosen number of clk edges after reg_req rises for
+  // a STREAM_WAIT read. The core carries out the request about 10 clk edges after it rises, so
+  // over the jobs the read lands from after the job's last cycle to before it.
+  task automatic end_read_sweep(input job_t job);
+    logic [31:0] value;
+    for (int offset = END_FIRST; offset <= END_LAST; offset++) begin
+      load_activations(job);
+      expect_results(job);
+      result_held = job.result_beats - 1;
+      result_hold = 1'b1;
+      push_stream(job);
+      start_job(job);
+      while (result_index != job.result_beats - 1 || r_tvalid !== 1'b1)
+        @(posedge clk);
+      fork
+        reg_read(REG_STREAM_WAIT, value);
+        begin
+          @(posedge reg_req);
+          repeat (offset)
+            @(posedge clk);
+          result_hold = 1'b0;
+        end
+      join
+      finish_job(job, 1'b0, 1'b0);
+      expect_exact_wait($sformatf("%s, last beat %0d edges after the read", job.name, offset));
+    end
+  endtask
+
+  task automatic test_stream_wait();
+    job_t        short_job;
+    job_t        traffic;
+    logic [31:0] value;
+    logic [31:0] kept;
+    logic [31:0] unused;
+    bit          completed;
+
+    reg_check(REG_STREAM_WAIT, '0, "first access after power-up");
+    check_reset_values("after power-up");
+    read_case("small_a", short_job);
+    read_case("k32_m1024", traffic);
+
+    // pauses after START, and the reads around the end of a job
+    configure(short_job);
+    end_read_sweep(short_job);
+    configure(traffic);
+    start_paused(traffic, 3);
+    finish_job(traffic, 1'b0, 1'b0);
+    expect_exact_wait("paused stream");
+    reg_read(REG_STREAM_WAIT, kept);
+    if (kept < 3 * PAUSE_CYCLES)
+      fail($sformatf("paused stream: STREAM_WAIT %0d is below the %0d cycles of its pauses", kept, 3 * PAUSE_CYCLES));
+
+    // a rejected START, ABORT while not BUSY and a write leave it unchanged
+    run_error_job("err_dims");
+    reg_check(REG_STREAM_WAIT, kept, "STREAM_WAIT after a rejected START");
+    reg_write(REG_CTRL, CTRL_ABORT);
+    reg_write(REG_STREAM_WAIT, 32'h1234_5678);
+    reg_check(REG_STREAM_WAIT, kept, "STREAM_WAIT after ABORT while not BUSY and a write");
+
+    // ABORT with a beat offered all through, after two pauses: the count is the pauses alone.
+    // Before it, START while BUSY with a configuration that it would reject changes nothing.
+    configure(traffic);
+    start_paused(traffic, 2);
+    while (weight_pause_at.size() != 0 || weight_paused != 0)
+      @(posedge clk);
+    reg_write(REG_ROWS, 32'd96);
+    reg_write(REG_CTRL, CTRL_START);
+    reg_check(REG_STATUS, STATUS_BUSY, "START while BUSY, with M of 96");
+    reg_write(REG_STREAM_WAIT, '0);
+    job_window = 1'b0;
+    reg_write(REG_CTRL, CTRL_ABORT);
+    reg_check(REG_STATUS, STATUS_ABORTED, "ABORT with the stream running");
+    reg_check(REG_STREAM_WAIT, 2 * PAUSE_CYCLES, "STREAM_WAIT after ABORT");
+    drain_results();
+    wait_stream_sent();
+    wait_idle(500, "after ABORT");
+    reg_check(REG_STREAM_WAIT, 2 * PAUSE_CYCLES, "STREAM_WAIT held after ABORT");
+
+    // an error
+    run_error_job("err_offset");
+    run_job("small_a", 1'b1, 1'b0, 1'b0);
+    expect_exact_wait("small_a after an error");
+
+    // register reset alone in mid-job, during a STREAM_WAIT read, then a read in its first cycle
+    configure(traffic);
+    start_paused(traffic, 2);
+    while (result_index < 4)
+      @(posedge clk);
+    fork
+      reg_access(1'b0, REG_STREAM_WAIT, '0, unused, completed);
+      begin
+        @(posedge reg_clk);
+        @(posedge reg_clk);
+        #(reg_period * 0.4);
+        reg_rst_n = 1'b0;
+      end
+    join
+    repeat (5)
+      @(posedge reg_clk);
+    #(reg_period * 0.6);
+    reg_rst_n = 1'b1;
+    reg_read(REG_STREAM_WAIT, value);
+    finish_job(traffic, 1'b0, 1'b0);
+    expect_exact_wait("register reset in mid-job");
+
+    // core reset alone in mid-job, with a STREAM_WAIT read arriving during it, then a read in its
+    // first cycle
+    configure(traffic);
+    load_activations(traffic);
+    expect_results(traffic);
+    start_job(traffic);
+    push_stream(traffic);
+    while (result_index < 8)
+      @(posedge clk);
+    reg_read(REG_STREAM_WAIT, value);
+    if (value == 0)
+      fail("core reset: no cycle counted before the reset");
+    #(clk_period * 0.29);
+    rst_n      = 1'b0;
+    job_window = 1'b0;
+    fork
+      begin
+        #(reg_period * 1.3);
+        reg_check(REG_STREAM_WAIT, '0, "STREAM_WAIT read during the core reset");
+      end
+      begin
+        repeat (30)
+          @(posedge clk);
+        #(clk_period * 0.33);
+        rst_n = 1'b1;
+      end
+    join
+    reg_check(REG_STREAM_WAIT, '0, "first access after the core reset");
+    drain_results();
+    check_reset_values("after core reset");
+    run_job("small_a", 1'b1, 1'b0, 1'b0);
+    expect_exact_wait("small_a after the core reset");
+  endtask
+
   // MAIN
   initial begin
     string text;
@@ -1333,6 +1655,7 @@ module gemv_engine_tb;
       "core_reset": test_core_reset();
       "reg_reset":  test_reg_reset();
       "idle":       test_idle();
+      "stream_wait": test_stream_wait();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/stream_wait_check.sv b/tb/stream_wait_check.sv
new file mode 100644
--- /dev/null
+++ b/tb/stream_wait_check.sv
@@ -0,0 +1,165 @@
+module stream_wait_check #(
+  parameter logic [7:0] ADDRESS = 8'd9,
+  parameter logic [7:0] STATUS  = 8'd1
+) (
+  input logic        clk,
+  input logic        rst_n,          // core reset as the register file sees it
+  input logic        busy,
+  input logic        start,          // START accepted in this cycle
+  input logic        w_tvalid,
+  input logic        r_tvalid,
+  input logic        r_tready,
+  input logic        r_tlast,
+  input logic        access,
+  input logic        access_write,
+  input logic [7:0]  access_addr,
+  input logic [31:0] access_rdata
+);
+
+  localparam longint LIMIT = 64'hFFFF_FFFF;
+
+  // REFERENCE COUNT
+  // total holds the counted cycles of the job up to this cycle, and delayed the totals of the two
+  // cycles before it, oldest first. A read in cycle n returns delayed[0].
+  longint unsigned total = 0;
+  longint unsigned delayed [2] = '{0, 0};
+  longint unsigned cycle = 0;
+  longint unsigned expected;
+
+  // what the runs reached
+  int unsigned reads = 0;
+  int unsigned reads_after_end [5] = '{0, 0, 0, 0, 0};   // reads 2 cycles before to 2 after a job's last cycle
+  int unsigned jobs_ended = 0;
+
+  // state for the checks of BUSY
+  logic            busy_before = 1'b0;
+  bit              start_before = 1'b0;
+  int unsigned     ending = 0;          // cycles since the last result beat was taken, 0 for none
+  longint unsigned last_end = 0;
+  bit              ended_once = 1'b0;
+  longint unsigned busy_reads [$];     // cycles of reads while BUSY was 1, until BUSY falls
+  logic [31:0]     busy_read_values [$];
+  bit              status_pending = 1'b0;
+  bit              in_reset = 1'b1;
+  bit              reset_read_pending = 1'b0;
+  longint unsigned reset_end = 0;
+
+  task automatic note_read_position(input longint unsigned read_cycle, input logic [31:0] value);
+    if (read_cycle + 2 >= last_end && read_cycle <= last_end + 2) begin
+      reads_after_end[read_cycle + 2 - last_end]++;
+      $display("stream_wait_check: STREAM_WAIT read %0d in cycle %0d, the job's last cycle being %0d", value, read_cycle, last_end);
+    end
+  endtask
+
+  always @(negedge clk) begin
+    cycle++;
+
+    if (rst_n !== 1'b1) begin
+      total          = 0;
+      delayed        = '{0, 0};
+      ending         = 0;
+      status_pending = 1'b0;
+      in_reset       = 1'b1;
+      busy_reads.delete();
+      busy_read_values.delete();
+    end else begin
+      if (in_reset) begin
+        in_reset           = 1'b0;
+        reset_end          = cycle;
+        reset_read_pending = 1'b1;
+      end
+
+      // BUSY against the START and the last result beat
+      if (start_before && busy !== 1'b1)
+        gemv_engine_tb.fail($sformatf("%m: BUSY is not 1 in the cycle after START was accepted"));
+      if (ending == 1 && busy !== 1'b1)
+        gemv_engine_tb.fail($sformatf("%m: BUSY is not 1 in the cycle after the last result beat"));
+      if (ending == 2 && busy === 1'b1 && !start_before)
+        gemv_engine_tb.fail($sformatf("%m: BUSY is still 1 in the second cycle after the last result beat"));
+      ending = ending == 1 ? 2 : 0;
+      if (busy === 1'b1 && r_tvalid === 1'b1 && r_tready === 1'b1 && r_tlast === 1'b1)
+        ending = 1;
+      if (status_pending && busy === 1'b1)
+        gemv_engine_tb.fail($sformatf("%m: STATUS read BUSY as 0 in a cycle that was not the job's last"));
+      status_pending = 1'b0;
+
+      // end of a job, however it ended
+      if (busy_before === 1'b1 && busy !== 1'b1) begin
+        jobs_ended++;
+        last_end   = cycle - 1;
+        ended_once = 1'b1;
+        foreach (busy_reads[i])
+          note_read_position(busy_reads[i], busy_read_values[i]);
+        busy_reads.delete();
+        busy_read_values.delete();
+      end
+
+      // an accepted START clears the count
+      if (start === 1'b1) begin
+        total   = 0;
+        delayed = '{0, 0};
+      end
+
+      // register reads
+      if (access === 1'b1 && reset_read_pending) begin
+        $display("stream_wait_check: first register access %0d cycles after the core reset ended", cycle - reset_end);
+        reset_read_pending = 1'b0;
+      end
+      if (access === 1'b1 && access_write === 1'b0 && access_addr == STATUS && access_rdata[0] !== busy) begin
+        if (busy === 1'b1 && access_rdata[0] === 1'b0)
+          status_pending = 1'b1;
+        else
+          gemv_engine_tb.fail($sformatf("%m: STATUS read BUSY as %b while it was %b", access_rdata[0], busy));
+      end
+      if (access === 1'b1 && access_write === 1'b0 && access_addr == ADDRESS) begin
+        reads++;
+        expected = delayed[0];
+        if (access_rdata !== expected[31:0])
+          gemv_engine_tb.fail($sformatf("%m: STREAM_WAIT read %0d in cycle %0d, expected %0d", access_rdata, cycle, expected));
+        if (busy === 1'b1) begin
+          busy_reads.push_back(cycle);
+          busy_read_values.push_back(access_rdata);
+          if (busy_reads.size() > 3) begin
+            void'(busy_reads.pop_front());
+            void'(busy_read_values.pop_front());
+          end
+        end else if (ended_once) begin
+          note_read_position(cycle, access_rdata);
+        end
+      end
+
+      // counted cycle
+      if (start !== 1'b1 && busy === 1'b1 && w_tvalid === 1'b0 && total < LIMIT)
+        total++;
+      delayed = '{delayed[1], total};
+    end
+
+    busy_before  = busy;
+    start_before = rst_n === 1'b1 && start === 1'b1;
+  end
+
+  final begin
+    $display("stream_wait_check: %0d STREAM_WAIT reads checked over %0d jobs; reads 2 and 1 cycles before a job's last cycle %0d %0d, in it %0d, 1 and 2 cycles after it %0d %0d",
+             reads, jobs_ended, reads_after_end[0], reads_after_end[1], reads_after_end[2], reads_after_end[3], reads_after_end[4]);
+    if (reads == 0)
+      $error("%m: no STREAM_WAIT read reached the register file, so the count was never checked");
+    if (gemv_engine_tb.test_name == "stream_wait" && reads_after_end[2] == 0)
+      $error("%m: no STREAM_WAIT read landed in the last cycle of a job");
+  end
+
+endmodule
+
+bind gemv_engine stream_wait_check u_stream_wait_check (
+  .clk          (clk),
+  .rst_n        (u_reg_file.rst_n),
+  .busy         (u_job_ctrl.busy),
+  .start        (u_job_ctrl.status_start),
+  .w_tvalid     (w_tvalid),
+  .r_tvalid     (r_tvalid),
+  .r_tready     (r_tready),
+  .r_tlast      (r_tlast),
+  .access       (u_reg_file.access),
+  .access_write (u_reg_file.access_write),
+  .access_addr  (u_reg_file.access_addr),
+  .access_rdata (u_reg_file.access_rdata)
+);
diff --git a/tb/unit/stream_wait_tb.sv b/tb/unit/stream_wait_tb.sv
new file mode 100644
--- /dev/null
+++ b/tb/unit/stream_wait_tb.sv
@@ -0,0 +1,204 @@
+// Unit testbench of STREAM_WAIT in the register file at its stop of 0xFFFF_FFFF.
+`timescale 1ns/1ps
+module stream_wait_tb;
+
+  logic clk = 1'b0;
+  always #0.5 clk = ~clk;
+
+  localparam logic [7:0]  STATUS      = 8'd1;
+  localparam logic [7:0]  STREAM_WAIT = 8'd9;
+  localparam logic [31:0] LIMIT       = 32'hFFFF_FFFF;
+
+  logic        rst_n;
+  logic        access;
+  logic        access_write;
+  logic [7:0]  access_addr;
+  logic [31:0] access_wdata;
+  logic [31:0] access_rdata;
+  logic        ctrl_start;
+  logic        ctrl_abort;
+  logic [10:0] rows;
+  logic [13:0] cols;
+  logic [63:0] code_count;
+  logic [63:0] code_symbol;
+  logic        status_start;
+  logic        status_reject;
+  logic        status_done;
+  logic        status_abort;
+  logic        status_error;
+  logic [2:0]  status_cause;
+  logic        mac_update;
+  logic [31:0] mac_value;
+  logic        stream_valid;
+
+  reg_file u_reg_file (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .access        (access),
+    .access_write  (access_write),
+    .access_addr   (access_addr),
+    .access_wdata  (access_wdata),
+    .access_rdata  (access_rdata),
+    .ctrl_start    (ctrl_start),
+    .ctrl_abort    (ctrl_abort),
+    .rows          (rows),
+    .cols          (cols),
+    .code_count    (code_count),
+    .code_symbol   (code_symbol),
+    .status_start  (status_start),
+    .status_reject (status_reject),
+    .status_done   (status_done),
+    .status_abort  (status_abort),
+    .status_error  (status_error),
+    .status_cause  (status_cause),
+    .mac_update    (mac_update),
+    .mac_value     (mac_value),
+    .stream_valid  (stream_valid)
+  );
+
+  string end_kind = "done";
+  int    failures = 0;
+  int    checks   = 0;
+
+  task automatic check(input bit condition, input string what);
+    checks++;
+    if (!condition) begin
+      failures++;
+      $display("BENCH FAIL at %0.1f ns: %s", $realtime, what);
+    end
+  endtask
+
+  // REGISTER ACCESS
+  // One cycle of access, as the register port gives it.
+  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
+    @(negedge clk);
+    access       = 1'b1;
+    access_write = 1'b0;
+    access_addr  = address;
+    @(posedge clk);
+    value = access_rdata;
+    @(negedge clk);
+    access = 1'b0;
+  endtask
+
+  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
+    @(negedge clk);
+    access       = 1'b1;
+    access_write = 1'b1;
+    access_addr  = address;
+    access_wdata = value;
+    @(negedge clk);
+    access       = 1'b0;
+    access_write = 1'b0;
+  endtask
+
+  task automatic expect_wait(input logic [31:0] expected, input string what);
+    logic [31:0] value;
+    read_register(STREAM_WAIT, value);
+    check(value === expected, $sformatf("%s: STREAM_WAIT %h, expected %h", what, value, expected));
+  endtask
+
+  // Reads in every other cycle while cycles are counted.
+  task automatic expect_stop(input int reads, input string what);
+    for (int i = 0; i < reads; i++)
+      expect_wait(LIMIT, what);
+  endtask
+
+  logic [31:0] value;
+  logic [31:0] previous;
+
+  // The run starts from every flop at 1 and no reset (+verilator+rand+reset+1), which puts the
+  // count at its stop inside a running job. A count of 2^32 cycles would take half an hour.
+  initial begin
+    void'($value$plusargs("end=%s", end_kind));
+    rst_n         = 1'b1;
+    access        = 1'b0;
+    access_write  = 1'b0;
+    access_addr   = '0;
+    access_wdata  = '0;
+    status_start  = 1'b0;
+    status_reject = 1'b0;
+    status_done   = 1'b0;
+    status_abort  = 1'b0;
+    status_error  = 1'b0;
+    status_cause  = '0;
+    mac_update    = 1'b0;
+    mac_value     = '0;
+    stream_valid  = 1'b0;
+    repeat (2) @(negedge clk);
+
+    read_register(STREAM_WAIT, value);
+    read_register(STATUS, previous);
+    if (value !== LIMIT || previous[0] !== 1'b1) begin
+      $display("BENCH FAIL: the run needs every flop at 1 from the start; STREAM_WAIT %h, STATUS %h", value, previous);
+      $fatal(1, "BENCH FAIL");
+    end
+
+    // STOP WHILE COUNTING
+    expect_stop(20, "counted cycles at the stop");
+    stream_valid = 1'b1;
+    expect_stop(4, "offered beats at the stop");
+    stream_valid = 1'b0;
+    expect_stop(4, "counted cycles at the stop again");
+
+    // HELD AFTER THE JOB, WHICHEVER WAY IT ENDS
+    @(negedge clk);
+    case (end_kind)
+      "abort": status_abort = 1'b1;
+      "error": begin
+        status_error = 1'b1;
+        status_cause = 3'd5;
+      end
+      default: status_done = 1'b1;
+    endcase
+    @(negedge clk);
+    status_done  = 1'b0;
+    status_abort = 1'b0;
+    status_error = 1'b0;
+    read_register(STATUS, previous);
+    check(previous[0] === 1'b0, $sformatf("STATUS %h after the job ended by %s, expected BUSY 0", previous, end_kind));
+    expect_stop(8, $sformatf("after the job ended by %s", end_kind));
+
+    // A REJECTED START AND A WRITE CHANGE NOTHING
+    @(negedge clk);
+    status_reject = 1'b1;
+    status_cause  = 3'd2;
+    @(negedge clk);
+    status_reject = 1'b0;
+    write_register(STREAM_WAIT, 32'h0000_0005);
+    expect_stop(4, "after a rejected START and a write");
+
+    // AN ACCEPTED START CLEARS IT
+    @(negedge clk);
+    status_start = 1'b1;
+    @(negedge clk);
+    status_start = 1'b0;
+    read_register(STREAM_WAIT, previous);
+    check(previous < 32'd4, $sformatf("STREAM_WAIT %h right after START, expected a new count", previous));
+    repeat (8) @(negedge clk);
+    read_register(STREAM_WAIT, value);
+    check(value === previous + 32'd10, $sformatf("STREAM_WAIT %0d then %0d, 10 cycles apart", previous, value));
+
+    // CORE RESET
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (4) @(negedge clk);
+    rst_n = 1'b1;
+    expect_wait('0, "after reset");
+
+    $display("stream_wait_tb: %0d passed, %0d failed", checks - failures, failures);
+    if (failures != 0) begin
+      $display("BENCH FAIL: %0d check(s) failed", failures);
+      $fatal(1, "BENCH FAIL");
+    end
+    $display("BENCH PASS");
+    $finish;
+  end
+
+  initial begin
+    #10_000;
+    $display("BENCH FAIL: watchdog");
+    $fatal(1, "stream_wait_tb timed out");
+  end
+
+endmodule
