--timescale 1ns/1ps
-y rtl
-y tb/models
+libext+.sv+.v
tb/unit/slice_jobs_tb.sv
