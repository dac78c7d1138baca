.PHONY: equiv equiv-slice equiv-engine equiv-revb equiv-slice-revb equiv-engine-revb

EQUIV := $(BUILD)/equiv
EQUIV_THREADS ?= 3
EQUIV_BUDGET ?= 900

# NETLISTS UNDER PROOF
# Each level's proof takes the last netlist that the flow wrote for it.
EQUIV_STAGES := 6_final 5_route 4_cts 3_place 2_floorplan 1_synth
equiv_netlist = $(firstword $(wildcard $(foreach stage,$(EQUIV_STAGES),$(BUILD)/$(1)/$(stage).v)))
EQUIV_NETLIST_gemv_slice ?= $(call equiv_netlist,gemv_slice)
EQUIV_NETLIST_gemv_engine ?= $(call equiv_netlist,gemv_engine)
EQUIV_NETLIST_gemv_slice_revb ?= $(call equiv_netlist,gemv_slice_revb)
EQUIV_NETLIST_gemv_engine_revb ?= $(call equiv_netlist,gemv_engine_revb)

EQUIV_CLOCKS_gemv_slice := clk
EQUIV_CLOCKS_gemv_engine := clk reg_clk

# SOURCES
# Each design is proved against its own sources under its top module.
EQUIV_TOP_gemv_slice := gemv_slice
EQUIV_TOP_gemv_engine := gemv_engine
EQUIV_SOURCES_gemv_slice = $(RTL_gemv_slice)
EQUIV_SOURCES_gemv_engine = $(RTL_gemv_engine)

# HINTS
# The hints come from the flow's own synthesis where it wrote them. Otherwise the
# same synthesis runs again here, and its netlist must match the flow's.
equiv_flow_hints = $(wildcard $(BUILD)/$(1)/hints/hints.lec)
EQUIV_HINTS_gemv_slice ?= $(if $(call equiv_flow_hints,gemv_slice),$(BUILD)/gemv_slice/hints,$(EQUIV)/gemv_slice/synth/hints)
EQUIV_HINTS_gemv_engine ?= $(if $(call equiv_flow_hints,gemv_engine),$(BUILD)/gemv_engine/hints,$(EQUIV)/gemv_engine/synth/hints)

# $(1) design, $(2) the level named after its top, whose settings it takes
define equiv_rules
$(EQUIV)/$(1)/synth/1_synth.v: export SYNTH_FILES = $$(abspath $$(EQUIV_SOURCES_$(1)))
$(EQUIV)/$(1)/synth/1_synth.v: export SYNTH_SDC = $(CURDIR)/$$(SDC_$(2))
$(EQUIV)/$(1)/synth/1_synth.v: export SYNTH_MACROS = $$(MACROS_$(2))
$(EQUIV)/$(1)/synth/1_synth.v: export SYNTH_BLACKBOXES = $$(BLACKBOXES_$(2))
$(EQUIV)/$(1)/synth/1_synth.v: export SYNTH_BLOCK_LEFS = $$(BLOCK_LEFS_$(2))
$(EQUIV)/$(1)/synth/1_synth.v: export SYNTH_BLOCK_LIBS = $$(BLOCK_LIBS_$(2))
$(EQUIV)/$(1)/synth/1_synth.v: export SYNTH_PARAMETERS = $$(PARAMETERS_$(2))
$(EQUIV)/$(1)/synth/1_synth.v: $$(EQUIV_SOURCES_$(1)) $$(SDC_$(2)) $(SYNTH_SCRIPT) tools/equiv/synth_hints.tcl flow/lib/asap7.tcl \
		$$(BLOCK_LEFS_$(2):$(CURDIR)/%=%) $$(BLOCK_LIBS_$(2):$(CURDIR)/%=%)
	@mkdir -p $$(@D)/reports
	SYNTH_TOP=$(2) SYNTH_NETLIST=$(CURDIR)/$$@ SYNTH_REPORTS=$(CURDIR)/$$(@D)/reports \
	SYNTH_THREADS=$(EQUIV_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH) tools/equiv/synth_hints.tcl > $$(@D)/synth.log 2>&1 || { tail -30 $$(@D)/synth.log; exit 1; }

$(EQUIV)/$(1)/synth/hints/hints.lec: $(EQUIV)/$(1)/synth/1_synth.v

$(EQUIV)/$(1)/libraries.txt: flow/lib/asap7.tcl tools/equiv/libraries.tcl
	@mkdir -p $$(@D)
	tclsh tools/equiv/libraries.tcl $$(MACROS_$(2)) > $$@
endef

$(foreach design,$(LEVELS),$(eval $(call equiv_rules,$(design),$(EQUIV_TOP_$(design)))))

# PROOFS
# The slice stands alone. The top holds the slice as a box compared at its pins,
# with both clocks free, so that glitches and crossings go unchecked there.
EQUIV_JOB_KEYS_gemv_engine := control_rule: off
EQUIV_TIE_PINS_gemv_engine := gemv_slice.scan_in=16

# $(1) level, $(2) target, $(3) design. Revision B's levels lay out revision A's
# netlists, so their proofs take revision A's hints. The top's clocks, boxes and
# keys come with its top module.
define equiv_proof
$(2): $$(EQUIV_HINTS_$(3))/hints.lec $(EQUIV)/$(3)/libraries.txt
	EQUIV_TOP=$$(EQUIV_TOP_$(3)) EQUIV_NETLIST=$$(EQUIV_NETLIST_$(1)) EQUIV_HINTS=$$(EQUIV_HINTS_$(3)) \
	EQUIV_LIBRARIES=$(EQUIV)/$(3)/libraries.txt EQUIV_SOURCES="$$(abspath $$(EQUIV_SOURCES_$(3)))" \
	EQUIV_BLACKBOXES="$$(BLACKBOXES_$$(EQUIV_TOP_$(3)))" EQUIV_CLOCKS="$$(EQUIV_CLOCKS_$$(EQUIV_TOP_$(3)))" EQUIV_REMOVE_PORTS=scan_out \
	EQUIV_TIE_PINS="$$(EQUIV_TIE_PINS_$$(EQUIV_TOP_$(3)))" EQUIV_JOB_KEYS="$$(EQUIV_JOB_KEYS_$$(EQUIV_TOP_$(3)))" \
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_WORK=$(EQUIV)/$(1)/proof \
	$$(if $$(call equiv_flow_hints,$(3)),,EQUIV_SYNTH_NETLIST=$(EQUIV)/$(3)/synth/1_synth.v EQUIV_FLOW_SYNTH_NETLIST=$(BUILD)/$(3)/1_synth.v) \
	tools/equiv.sh
endef

$(eval $(call equiv_proof,gemv_slice,equiv-slice,gemv_slice))
$(eval $(call equiv_proof,gemv_engine,equiv-engine,gemv_engine))
$(eval $(call equiv_proof,gemv_slice_revb,equiv-slice-revb,gemv_slice))
$(eval $(call equiv_proof,gemv_engine_revb,equiv-engine-revb,gemv_engine))

equiv: equiv-slice equiv-engine
equiv-revb: equiv-slice-revb equiv-engine-revb
