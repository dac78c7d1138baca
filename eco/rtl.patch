diff --git a/rtl/gemv_engine.sv b/rtl/gemv_engine.sv
--- a/rtl/gemv_engine.sv
+++ b/rtl/gemv_engine.sv
@@ -156,7 +156,8 @@ module gemv_engine (
     .status_error  (status_error),
     .status_cause  (status_cause),
     .mac_update    (mac_update),
-    .mac_value     (mac_value)
+    .mac_value     (mac_value),
+    .stream_valid  (w_tvalid)
   );
 
   // JOB CONTROL
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -26,7 +26,10 @@ module reg_file (
   input  logic        status_error,
   input  logic [2:0]  status_cause,
   input  logic        mac_update,
-  input  logic [31:0] mac_value
+  input  logic [31:0] mac_value,
+
+  // WEIGHT STREAM
+  input  logic        stream_valid       // w_tvalid: a weight beat is offered
 );
 
   localparam logic [7:0] CTRL           = 8'd0;
@@ -38,6 +41,7 @@ module reg_file (
   localparam logic [7:0] CODE_SYMBOL_LO = 8'd6;
   localparam logic [7:0] CODE_SYMBOL_HI = 8'd7;
   localparam logic [7:0] MAC_CYCLES     = 8'd8;
+  localparam logic [7:0] STREAM_WAIT    = 8'd9;
 
   logic       busy;
   logic       done;
@@ -45,6 +49,8 @@ module reg_file (
   logic       aborted;
   logic [2:0] cause;
   logic [31:0] mac_cycles;
+  logic        stream_waiting;
+  logic [31:0] stream_wait;
   logic       write;
 
   assign write = access && access_write;
@@ -116,6 +122,49 @@ module reg_file (
     end
   end
 
+  // STREAM WAIT
+  // w_tvalid arrives late in the cycle and far from here, so it is taken into
+  // a register of its own beside its port, with BUSY delayed to match, and a
+  // waiting cycle is counted one cycle later. An accepted START clears the
+  // count, even when the last cycle of the job before is still on its way.
+  // The count is kept in bytes with registered all-ones flags, so that no
+  // carry runs through more than one byte in a cycle, and stops at all ones.
+  logic            stream_offered;
+  logic            busy_before;
+  logic [3:0][7:0] wait_bytes;
+  logic [3:0]      wait_full;
+  logic [3:0]      wait_carry;     // every lower byte is all ones
+  logic            wait_advance;
+
+  assign stream_waiting = busy_before && !stream_offered;
+  assign wait_carry     = {&wait_full[2:0], &wait_full[1:0], wait_full[0], 1'b1};
+  assign wait_advance   = stream_waiting && !(&wait_full);
+  assign stream_wait    = wait_bytes;
+
+  always_ff @(posedge clk)
+    stream_offered <= stream_valid;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      busy_before <= 1'b0;
+    else
+      busy_before <= busy;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || status_start) begin
+      wait_bytes <= '0;
+      wait_full  <= '0;
+    end else if (wait_advance) begin
+      for (int index = 0; index < 4; index++) begin
+        if (wait_carry[index]) begin
+          wait_bytes[index] <= wait_bytes[index] + 8'd1;
+          wait_full[index]  <= (wait_bytes[index] == 8'hfe);
+        end
+      end
+    end
+  end
+
   // READ
   always_comb begin
     case (access_addr)
@@ -127,6 +176,7 @@ module reg_file (
       CODE_SYMBOL_LO: access_rdata = code_symbol[31:0];
       CODE_SYMBOL_HI: access_rdata = code_symbol[63:32];
       MAC_CYCLES:     access_rdata = mac_cycles;
+      STREAM_WAIT:    access_rdata = stream_wait;
       default:        access_rdata = '0;
     endcase
   end
