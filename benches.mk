.PHONY: benches

# UNIT AND STOP BENCHES
# The engine's stop bench, the slice bench at both accepted lane counts, and
# the unit benches that need no vector file. Each line below is a run: its
# name, the bench top, the file list and the simulator's options. A run passes
# when the simulator exits 0 and its last line reports a pass with no failure.
BENCH_DIR := $(BUILD)/benches
BENCH_UNIT_LIST := $(BENCH_DIR)/unit.f
UNIT_BENCHES := act_banks chunk_fetch gemv_slice job_ctrl mac_array reg_port result_drain \
	table_decoder tile_broadcast weight_distributor

BENCH_RUNS := \
	$(foreach run,error_next abort_next error_start abort_start_error,stop_$(run):stop_tb:tb/stop.f:+test=$(run)) \
	$(foreach lanes,16 8,$(foreach run,rows abort_next abort_start abort_done abort_error,\
	  slice_jobs_lanes$(lanes)_$(run):slice_jobs_tb:tb/unit/slice_jobs.f:-GLANES=$(lanes)@+test=$(run))) \
	$(foreach unit,$(UNIT_BENCHES),unit_$(unit):$(unit)_tb:$(BENCH_UNIT_LIST):tb/unit/$(unit)_tb.sv) \
	unit_gemv_slice_lanes8_rows256:gemv_slice_tb:$(BENCH_UNIT_LIST):tb/unit/gemv_slice_tb.sv@-GLANES=8@-GROWS=256@-GGROUPS=1@-GSEGMENT_ROUNDS=8

benches:
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' '--timescale 1ns/1ps' '-y rtl' '-y tb/models' '+libext+.sv+.v' > $(BENCH_UNIT_LIST)
	@failed=0; \
	for spec in $(BENCH_RUNS); do \
	  name=$${spec%%:*}; rest=$${spec#*:}; top=$${rest%%:*}; rest=$${rest#*:}; \
	  list=$${rest%%:*}; options=$$(echo "$${rest#*:}" | tr @ ' '); \
	  log=$(BENCH_DIR)/$$name.log; \
	  SIM_THREADS=2 tools/hooks/simulate.sh $$top $$list $$options > $$log 2>&1; status=$$?; \
	  last=$$(grep -v 'warning' $$log | tail -1); \
	  if [ $$status -eq 0 ] && echo "$$last" | grep -Eq '^BENCH PASS$$|(^|[^0-9])0 failed|^PASS'; then \
	    echo "PASS $$name: $$last"; \
	  else \
	    echo "FAIL $$name: exit $$status, $$last (log $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0 || { echo "FAIL benches: $$failed runs failed"; exit 1; }; \
	echo "PASS benches"
