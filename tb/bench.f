--timescale 1ns/1ps
-y rtl
-y tb/models
+libext+.sv+.v
tb/gemv_engine_tb.sv
tb/root_gate_check.sv
tb/stream_wait_check.sv
