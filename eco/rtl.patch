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
@@ -116,6 +122,25 @@ module reg_file (
     end
   end
 
+  // STREAM WAIT
+  // A cycle of a job in which no weight beat is offered is taken into a
+  // register first, since w_tvalid arrives late in the cycle, and counted one
+  // cycle later. An accepted START clears the count, even when the last cycle
+  // of the job before is still in that register, and the count stops at all
+  // ones.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stream_waiting <= 1'b0;
+      stream_wait    <= '0;
+    end else begin
+      stream_waiting <= busy && !stream_valid;
+      if (status_start)
+        stream_wait <= '0;
+      else if (stream_waiting && (stream_wait != '1))
+        stream_wait <= stream_wait + 32'd1;
+    end
+  end
+
   // READ
   always_comb begin
     case (access_addr)
@@ -127,6 +152,7 @@ module reg_file (
       CODE_SYMBOL_LO: access_rdata = code_symbol[31:0];
       CODE_SYMBOL_HI: access_rdata = code_symbol[63:32];
       MAC_CYCLES:     access_rdata = mac_cycles;
+      STREAM_WAIT:    access_rdata = stream_wait;
       default:        access_rdata = '0;
     endcase
   end
