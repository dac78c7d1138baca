--timescale 1ns/1ps
-y rtl
-y tb/models
+libext+.sv+.v
tb/stop_tb.sv
