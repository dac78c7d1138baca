.PHONY: checks check-slvt check-xprop check-scan check-scan-slice check-scan-engine check-flat-timing \
	check-idle-power check-bad-inputs check-scan-example bad-slvt bad-xprop bad-scan bad-flat-timing \
	bad-flat-annotation bad-idle-power

# The include leaves the default goal of the including Makefile as it was.
checks_default_goal := $(.DEFAULT_GOAL)

# Revision A by default; CHECK_REVISION=B checks revision B's levels.
CHECK_REVISION ?= A
CHECK_TOP_LEVEL := $(if $(filter B,$(CHECK_REVISION)),gemv_engine_revb,gemv_engine)
CHECK_SLICE_LEVEL := $(if $(filter B,$(CHECK_REVISION)),gemv_slice_revb,gemv_slice)
CHECKS := $(BUILD)/checks$(if $(filter B,$(CHECK_REVISION)),_revb)
CHECK_THREADS := 2
comma := ,

# NETLISTS UNDER CHECK
# Each check takes the placed stage of each level that was written last, unless
# told otherwise, and every file of a level comes from that one stage. A later
# stage left from an earlier run of the flow is older, so it is not taken while
# the flow runs again. Before placement the reset simulation takes the netlist
# of synthesis or the floorplan.
CHECK_STAGES := 6_final 5_route 4_cts 3_place
newest = $(shell ls -t $(wildcard $(1)) /dev/null | grep -v '^/dev/null$$' | head -1)
placed_stage = $(basename $(notdir $(call newest,$(foreach stage,$(or $(2),$(CHECK_STAGES)),$(BUILD)/$(1)/$(stage).odb))))

CHECK_TOP_STAGE := $(call placed_stage,$(CHECK_TOP_LEVEL))
CHECK_SLICE_STAGE := $(call placed_stage,$(CHECK_SLICE_LEVEL))
level_file = $(if $(2),$(BUILD)/$(1)/$(2).$(3))
early_netlist = $(call newest,$(BUILD)/$(1)/2_floorplan.v $(BUILD)/$(1)/1_synth.v)
CHECK_TOP_DEF ?= $(call level_file,$(CHECK_TOP_LEVEL),$(CHECK_TOP_STAGE),def)
CHECK_SLICE_DEF ?= $(call level_file,$(CHECK_SLICE_LEVEL),$(CHECK_SLICE_STAGE),def)
CHECK_TOP_DATABASE ?= $(call level_file,$(CHECK_TOP_LEVEL),$(CHECK_TOP_STAGE),odb)
CHECK_SLICE_DATABASE ?= $(call level_file,$(CHECK_SLICE_LEVEL),$(CHECK_SLICE_STAGE),odb)
CHECK_TOP_NETLIST ?= $(or $(call level_file,$(CHECK_TOP_LEVEL),$(CHECK_TOP_STAGE),v),$(call early_netlist,$(CHECK_TOP_LEVEL)))
CHECK_SLICE_NETLIST ?= $(or $(call level_file,$(CHECK_SLICE_LEVEL),$(CHECK_SLICE_STAGE),v),$(call early_netlist,$(CHECK_SLICE_LEVEL)))

# A finished level brings its own SPEF. Until then its parasitics are estimated
# from the placement, and clocks stay ideal until both levels have a tree.
routed = $(filter 6_final,$(basename $(notdir $(1))))
has_tree = $(filter 4_cts 5_route 6_final,$(basename $(notdir $(1))))
CHECK_ESTIMATED = $(strip $(if $(call routed,$(CHECK_TOP_DATABASE)),,gemv_engine) \
	$(if $(call routed,$(CHECK_SLICE_DATABASE)),,gemv_slice))
CHECK_PROPAGATED = $(if $(and $(call has_tree,$(CHECK_TOP_DATABASE)),$(call has_tree,$(CHECK_SLICE_DATABASE))),1,0)

need_file = @test -n "$(2)" -a -f "$(2)" || { echo "FAIL $(1): no $(3) ('$(2)')"; exit 1; }

checks: check-slvt check-xprop check-scan check-flat-timing check-idle-power

# SLVT SHARE
check-slvt:
	$(call need_file,slvt_share,$(CHECK_TOP_DEF),placed DEF of gemv_engine)
	$(call need_file,slvt_share,$(CHECK_SLICE_DEF),placed DEF of gemv_slice)
	python3 scripts/slvt_share.py $(CHECK_TOP_DEF) $(CHECK_SLICE_DEF)

# CELL MODELS FOR THE SIMULATOR
# The kit ships RVT models only. The LVT and SLVT cells behave alike, so their
# models are the RVT ones under the other names, and the shared primitives are
# taken once. Physical cells get empty modules.
KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODEL_FILES = $(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(KIT_MODELS)/asap7sc7p5t_$(group)_RVT_TT_*.v))
KIT_CELL_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)
CELL_MODELS := $(CHECKS)/cells

$(CELL_MODELS)/cells.f: checks.mk tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v
	@test "$(words $(KIT_MODEL_FILES))" = 5 || { echo "FAIL cell_models: kit models not found in '$(KIT_MODELS)'"; exit 1; }
	@test -n "$(KIT_CELL_LEFS)" || { echo "FAIL cell_models: no kit cell LEF"; exit 1; }
	@mkdir -p $(@D)
	awk '/^primitive/ { keep = 1 } keep { print } /^endprimitive/ { keep = 0 }' \
	  $(firstword $(KIT_MODEL_FILES)) > $(@D)/primitives.v
	for flavour in L R SL; do \
	  cat $(KIT_MODEL_FILES) | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
	    | sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" > $(@D)/cells_$$flavour.v || exit 1; \
	done
	grep -hoE '^MACRO (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_(L|R|SL)$$' $(KIT_CELL_LEFS) | sort -u \
	  | awk '{ print "module " $$2 ";\nendmodule" }' > $(@D)/physical.v
	printf '%s\n' $(CURDIR)/$(@D)/primitives.v $(CURDIR)/$(@D)/physical.v \
	  '-v $(CURDIR)/$(@D)/cells_L.v' '-v $(CURDIR)/$(@D)/cells_R.v' '-v $(CURDIR)/$(@D)/cells_SL.v' \
	  $(CURDIR)/tb/models/fakeram_256x128.v $(CURDIR)/tb/models/fakeram7_256x32.v > $@

# FOUR-STATE RESET
XPROP_DIR := $(CHECKS)/xprop

check-xprop: $(CELL_MODELS)/cells.f
	$(call need_file,xprop,$(CHECK_TOP_NETLIST),netlist of gemv_engine)
	$(call need_file,xprop,$(CHECK_SLICE_NETLIST),netlist of gemv_slice)
	@mkdir -p $(XPROP_DIR)
	printf '%s\n' '--timescale 1ns/1ps' '-f $(CURDIR)/$<' $(abspath $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST)) \
	  $(CURDIR)/tb/xcheck_tb.sv > $(XPROP_DIR)/xprop.f
	@echo "xprop: $(CHECK_TOP_NETLIST) with four copies of $(CHECK_SLICE_NETLIST)"
	SIM_THREADS=$(CHECK_THREADS) tools/hooks/simulate.sh xcheck_tb $(XPROP_DIR)/xprop.f > $(XPROP_DIR)/xprop.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) xprop|^xprop:' $(XPROP_DIR)/xprop.log; \
	  grep -q '^xprop: 5 groups passed' $(XPROP_DIR)/xprop.log && test $$status = 0 \
	  || { echo "FAIL xprop: simulator exit $$status, see $(XPROP_DIR)/xprop.log"; exit 1; }

# SCAN SHIFT
SCAN_DIR := $(CHECKS)/scan

check-scan: check-scan-slice check-scan-engine

check-scan-slice: $(CELL_MODELS)/cells.f
	$(call need_file,scan_shift,$(BUILD)/$(CHECK_SLICE_LEVEL)/scan_chains.txt,chain list of gemv_slice)
	python3 scripts/scan_shift.py --top gemv_slice --netlist $(CHECK_SLICE_NETLIST) \
	  --chains $(BUILD)/$(CHECK_SLICE_LEVEL)/scan_chains.txt --library $< --work $(SCAN_DIR)/gemv_slice --from-flow

check-scan-engine: $(CELL_MODELS)/cells.f
	$(call need_file,scan_shift,$(BUILD)/$(CHECK_SLICE_LEVEL)/scan_chains.txt,chain list of gemv_slice)
	$(call need_file,scan_shift,$(BUILD)/$(CHECK_TOP_LEVEL)/scan_chains.txt,chain list of gemv_engine)
	python3 scripts/scan_shift.py --top gemv_engine --netlist $(CHECK_TOP_NETLIST) \
	  --chains $(BUILD)/$(CHECK_TOP_LEVEL)/scan_chains.txt \
	  --block gemv_slice $(CHECK_SLICE_NETLIST) $(BUILD)/$(CHECK_SLICE_LEVEL)/scan_chains.txt \
	  --library $< --work $(SCAN_DIR)/gemv_engine --from-flow

# PARASITICS OF EACH LEVEL
FLAT_DIR := $(CHECKS)/flat
check_spef = $(if $(call routed,$(2)),$(wildcard $(BUILD)/$(1)/$(basename $(notdir $(2))).spef),$(FLAT_DIR)/$(1).spef)
CHECK_TOP_SPEF = $(call check_spef,$(CHECK_TOP_LEVEL),$(CHECK_TOP_DATABASE))
CHECK_SLICE_SPEF = $(call check_spef,$(CHECK_SLICE_LEVEL),$(CHECK_SLICE_DATABASE))

$(FLAT_DIR)/%.spef: FORCE
	$(call need_file,flat_timing,$(CHECK_$(if $(filter gemv_slice%,$*),SLICE,TOP)_DATABASE),placed database of $*)
	@mkdir -p $(@D)
	FLAT_TASK=parasitics FLAT_DATABASE=$(CHECK_$(if $(filter gemv_slice%,$*),SLICE,TOP)_DATABASE) FLAT_SPEF=$@ \
	  $(call run_layout,scripts/flat_timing.tcl,$(FLAT_DIR)/parasitics_$*.log)

# FLAT TIMING
# One session a mode and corner, each with four copies of the slice.
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF

check-flat-timing: THREADS = $(CHECK_THREADS)
check-flat-timing: $(CHECK_TOP_SPEF) $(CHECK_SLICE_SPEF)
	$(call need_file,flat_timing,$(CHECK_TOP_NETLIST),netlist of gemv_engine)
	$(call need_file,flat_timing,$(CHECK_SLICE_NETLIST),netlist of gemv_slice)
	@mkdir -p $(FLAT_DIR)
	@echo "flat_timing: $(CHECK_TOP_NETLIST) with four copies of $(CHECK_SLICE_NETLIST)"
	@failed=0; for session in $(FLAT_SESSIONS); do \
	  FLAT_TASK=timing FLAT_MODE=$${session%_*} FLAT_CORNER=$${session#*_} \
	  FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
	  FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) FLAT_SLICE_SPEF=$(CHECK_SLICE_SPEF) \
	  FLAT_ESTIMATED="$(CHECK_ESTIMATED)" FLAT_PROPAGATED=$(CHECK_PROPAGATED) FLAT_REPORTS=$(FLAT_DIR) \
	  $(PNR_RUN) scripts/flat_timing.tcl > $(FLAT_DIR)/timing_$$session.log 2>&1; status=$$?; \
	  grep '^flat_timing: .* \(drivers without parasitics\|group\) ' $(FLAT_DIR)/timing_$$session.log; \
	  grep '^\(PASS\|FAIL\) flat_timing' $(FLAT_DIR)/timing_$$session.log \
	    || echo "FAIL flat_timing $$session: no result, see $(FLAT_DIR)/timing_$$session.log"; \
	  test $$status = 0 || failed=$$((failed + 1)); \
	done; \
	echo "flat_timing: $$failed of $(words $(FLAT_SESSIONS)) sessions failed"; test $$failed = 0

# CLOCK LATENCY
# Each routed level's clock arrival at its own registers, one corner a session,
# on its extracted wires, from the clock pin: the constraints are the flow's
# without set_driving_cell, as for the timing views. A report for the
# integration notes, not a pass or fail.
LATENCY_CORNERS := SS TT FF

.PHONY: report-latency
report-latency: THREADS = $(CHECK_THREADS)
report-latency:
	@mkdir -p $(CHECKS)
	@: > $(CHECKS)/latency.txt
	@for level in $(CHECK_SLICE_LEVEL) $(CHECK_TOP_LEVEL); do \
	  grep -v '^[[:space:]]*set_driving_cell' $(BUILD)/$$level/flow.sdc > $(CHECKS)/latency_$$level.sdc || exit 1; \
	  for corner in $(LATENCY_CORNERS); do \
	  LATENCY_LEVEL=$$level LATENCY_CORNER=$$corner LATENCY_DATABASE=$(BUILD)/$$level/6_final.odb \
	  LATENCY_SPEF=$(BUILD)/$$level/6_final.spef LATENCY_SDC=$(CHECKS)/latency_$$level.sdc \
	  LATENCY_BLOCK_LIBS="$$(case $$level in gemv_engine*) echo $(BUILD)/$(CHECK_SLICE_LEVEL)/abstract/gemv_slice_SS.lib;; esac)" \
	  $(PNR_RUN) scripts/clock_latency.tcl > $(CHECKS)/latency_$${level}_$$corner.log 2>&1 \
	    || { tail -5 $(CHECKS)/latency_$${level}_$$corner.log; exit 1; }; \
	  grep '^clock_latency:' $(CHECKS)/latency_$${level}_$$corner.log | tee -a $(CHECKS)/latency.txt; \
	done; done

# IDLE POWER
check-idle-power: THREADS = 1
check-idle-power: $(CELL_MODELS)/cells.f $(CHECK_TOP_SPEF) $(CHECK_SLICE_SPEF)
	$(call need_file,idle_power,$(CHECK_TOP_NETLIST),netlist of gemv_engine)
	$(call need_file,idle_power,$(CHECK_SLICE_NETLIST),netlist of gemv_slice)
	python3 scripts/idle_power.py --top-netlist $(CHECK_TOP_NETLIST) --slice-netlist $(CHECK_SLICE_NETLIST) \
	  --top-spef $(CHECK_TOP_SPEF) --slice-spef $(CHECK_SLICE_SPEF) --library $< \
	  --layout-command "$(PNR_RUN)" --work $(CHECKS)/power --estimated "$(CHECK_ESTIMATED)"

# BAD INPUTS
# Each check must fail on its example in tests/cases/checks, for the reason given.
BAD_DIR := $(CHECKS)/bad_inputs
BAD_INPUTS := bad-slvt bad-xprop bad-scan bad-flat-timing bad-flat-annotation bad-idle-power bad-flow

expect_failure = @mkdir -p $(BAD_DIR); { $(2); } > $(BAD_DIR)/$(1).log 2>&1; status=$$?; \
	grep '^FAIL' $(BAD_DIR)/$(1).log; \
	if [ $$status -ne 0 ] && grep -q '$(3)' $(BAD_DIR)/$(1).log; then \
	  echo "PASS $(1): failed as it must (exit $$status)"; \
	else \
	  echo "FAIL $(1): exit $$status without '$(3)', see $(BAD_DIR)/$(1).log"; exit 1; \
	fi

check-bad-inputs: $(BAD_INPUTS) check-scan-example bad-pins

bad-slvt:
	$(call expect_failure,$@,python3 scripts/slvt_share.py tests/cases/checks/slvt/gemv_engine.def tests/cases/checks/slvt/gemv_slice.def,^FAIL slvt_share: 12 of 30 cells SLVT (40.0%))

bad-xprop: $(CELL_MODELS)/cells.f
	$(call expect_failure,$@,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-xprop XPROP_DIR=$(BAD_DIR)/xprop CHECK_TOP_NETLIST=tests/cases/checks/xprop/gemv_engine.v CHECK_SLICE_NETLIST=tests/cases/checks/xprop/gemv_slice.v,^FAIL xprop gemv_engine: unknown in 240 of 240 cycles after reset$(comma) first idle)

bad-scan: $(CELL_MODELS)/cells.f
	$(call expect_failure,$@,python3 scripts/scan_shift.py --top scan_block --netlist tests/cases/checks/scan/block.v --chains tests/cases/checks/scan/block_chains_short.txt --library $< --work $(BAD_DIR)/scan,^FAIL scan chain 0: length 2)

bad-flat-timing: THREADS = 1
bad-flat-timing:
	$(call expect_failure,$@,FLAT_TASK=timing FLAT_MODE=func FLAT_CORNER=SS FLAT_TOP_NETLIST=tests/cases/checks/flat/gemv_engine.v FLAT_SLICE_NETLIST=tests/cases/checks/flat/gemv_slice.v FLAT_TOP_SPEF=tests/cases/checks/flat/truncated.spef FLAT_SLICE_SPEF=tests/cases/checks/flat/truncated.spef FLAT_ESTIMATED=gemv_engine FLAT_PROPAGATED=0 FLAT_REPORTS=$(BAD_DIR)/flat $(PNR_RUN) scripts/flat_timing.tcl,^FAIL flat_timing: cannot read tests/cases/checks/flat/truncated.spef)

# The slice's SPEF lacks the net between its two cells, which has a wire.
bad-flat-annotation: THREADS = 1
bad-flat-annotation:
	$(call expect_failure,$@,FLAT_TASK=timing FLAT_MODE=func FLAT_CORNER=SS FLAT_TOP_NETLIST=tests/cases/checks/flat/gemv_engine.v FLAT_SLICE_NETLIST=tests/cases/checks/flat/gemv_slice.v FLAT_TOP_SPEF=tests/cases/checks/flat/gemv_engine.spef FLAT_SLICE_SPEF=tests/cases/checks/flat/gemv_slice_missing_net.spef FLAT_ESTIMATED= FLAT_PROPAGATED=0 FLAT_REPORTS=$(BAD_DIR)/flat_annotation $(PNR_RUN) scripts/flat_timing.tcl,^FAIL flat_timing: wired drivers without full parasitics in func SS: 4 unannotated$(comma) 0 in part)

bad-idle-power: THREADS = 1
bad-idle-power: $(CELL_MODELS)/cells.f
	$(call expect_failure,$@,python3 scripts/idle_power.py --top-netlist tests/cases/checks/xprop/gemv_engine.v --slice-netlist tests/cases/checks/xprop/gemv_slice.v --top-spef tests/cases/checks/flat/truncated.spef --slice-spef tests/cases/checks/flat/truncated.spef --library $< --layout-command "$(PNR_RUN)" --work $(BAD_DIR)/power,^FAIL idle_power: the .* run failed on the netlists)

bad-flow:
	$(call expect_failure,$@,python3 scripts/check_flow.py gemv_slice --build tests/cases/checks/flow/bad --pending tests/cases/checks/flow/empty_pending,^FAIL flow/gemv_slice/wiring: 1 wiring faults)

# FLOW CLOSURE
# The last stage of each level against its bars, misses passing only where signoff/pending lists them.
check-flow:
	python3 scripts/check_flow.py $(CHECK_SLICE_LEVEL)
	python3 scripts/check_flow.py $(CHECK_TOP_LEVEL)

# The hand-written example with two levels, lockup latches and inverting flops must pass.
check-scan-example: $(CELL_MODELS)/cells.f
	python3 scripts/scan_shift.py --top scan_top --netlist tests/cases/checks/scan/top.v \
	  --chains tests/cases/checks/scan/top_chains.txt \
	  --block scan_block tests/cases/checks/scan/block.v tests/cases/checks/scan/block_chains.txt \
	  --library $< --work $(CHECKS)/scan/example

.DEFAULT_GOAL := $(checks_default_goal)

# PIN COMPARISON
# Revision B's pins against revision A's: north, south and west in place, east
# in order and height on the new edge
PINS_A ?= $(BUILD)/gemv_engine/6_final.def
PINS_B ?= $(BUILD)/gemv_engine_revb/6_final.def
PINS_EDGE ?= east

.PHONY: check-pins bad-pins
check-pins:
	python3 scripts/compare_pins.py $(PINS_A) $(PINS_B) --edge $(PINS_EDGE)

bad-pins:
	bash tests/check_pins_bad.sh

# FLOORPLAN
# Outline, pin sides, keep-outs, layers and scan chains on the placed layout of
# each level. Utilization is judged where its limit applies: at the floorplan in
# revision A, whose outline it sized, and on the final layout in revision B.
FLOORPLAN_STAGE := $(if $(filter B,$(CHECK_REVISION)),6_final,2_floorplan)

.PHONY: check-floorplan
check-floorplan:
	@status=0; for level in $(CHECK_SLICE_LEVEL) $(CHECK_TOP_LEVEL); do \
	  FLOORPLAN_DEF=$(BUILD)/$$level/3_place.def FLOORPLAN_REVISION=$(CHECK_REVISION) \
	  FLOORPLAN_UTILIZATION_DEF=$(BUILD)/$$level/$(FLOORPLAN_STAGE).def \
	  FLOORPLAN_BLOCK_LEF=$(BUILD)/$(CHECK_SLICE_LEVEL)/abstract/gemv_slice.lef \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl || status=1; \
	done; exit $$status
