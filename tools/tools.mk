# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium

# LAYOUT
PNR := laypnr
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit
export FLOW_HOOKS := $(CURDIR)/tools/hooks

# Synthesis of one level: $(1) level, $(2) netlist, $(3) report folder
define run_synthesis
	SYNTH_TOP=$(1) SYNTH_NETLIST=$(CURDIR)/$(2) SYNTH_REPORTS=$(CURDIR)/$(3) \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(CURDIR)/$(3)/synth.log 2>&1 \
	  || { tail -30 $(CURDIR)/$(3)/synth.log; exit 1; }
endef

# Layout step: $(1) script, $(2) log
define run_layout
	$(PNR_RUN) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# TOOL CHECK
# Every command that the flow, the checks and continuous integration call
TOOL_COMMANDS := signoff $(SYNTH) $(PNR) poppy eqcheck openroad klayout verilator make python3

.PHONY: check-tools
check-tools:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool || { echo "FAIL tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "PASS tools: $(TOOL_COMMANDS)"
