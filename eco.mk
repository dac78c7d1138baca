# LATE FUNCTIONAL CHANGE
# The frozen RTL, model and bench stay as they are. The change is a set of
# patches in eco/, applied in name order to a copy of rtl/, model/, tb/ and
# tests/ in $(ECO_SRC), which eco/design.json names.
.PHONY: eco-sources

ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.f tb/models/*.v tb/unit/*.sv)) \
	$(sort $(shell find tests -type f -not -name '*.pyc' 2>/dev/null))

$(ECO_SRC)/sources.stamp: $(ECO_COPIED) $(ECO_PATCHES) eco.mk FORCE
	$(call stamp)

$(ECO_SRC)/sources.done: $(ECO_SRC)/sources.stamp
	rm -rf $(ECO_SRC).part
	mkdir -p $(ECO_SRC).part
	cp -r rtl model tb tests $(ECO_SRC).part/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC).part < $$patch || exit 1; \
	done
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).part $(ECO_SRC)
	touch $@

eco-sources: $(ECO_SRC)/sources.done

DESIGN_FILE_gemv_engine_eco := eco/design.json
RTL_gemv_engine_eco = $(call design_files,$(DESIGN_FILE_gemv_engine_eco))
$(RTL_gemv_engine_eco): $(ECO_SRC)/sources.done

# SYNTHESIS OF THE CHANGED TOP
# The patched top is synthesized as the top was, with the same script and
# settings, on revision A's slice views; revision B's change takes the same
# netlist, as its top takes revision A's.
ECO_LEVELS := gemv_engine_eco gemv_engine_revb_eco
SDC_gemv_engine_eco := $(SDC_gemv_engine)
MACROS_gemv_engine_eco := $(MACROS_gemv_engine)
$(eval $(call engine_inputs,gemv_engine_eco,gemv_slice))

$(BUILD)/gemv_engine_eco/1_synth.stamp: $(ECO_SRC)/sources.done $(SDC_gemv_engine) $(SYNTH_SCRIPT) flow/lib/asap7.tcl \
		$(BLOCK_LEFS_gemv_engine:$(CURDIR)/%=%) $(BLOCK_LIBS_gemv_engine:$(CURDIR)/%=%) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(RTL_gemv_engine_eco) $(SDC_gemv_engine) $(SYNTH_SCRIPT) flow/lib/asap7.tcl \
	  $(BLOCK_LEFS_gemv_engine:$(CURDIR)/%=%) $(BLOCK_LIBS_gemv_engine:$(CURDIR)/%=%)); \
	  echo '$(SYNTH_EFFORT) $(BLACKBOXES_gemv_engine)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/gemv_engine_eco/1_synth.v: export SYNTH_FILES = $(abspath $(RTL_gemv_engine_eco))
$(BUILD)/gemv_engine_eco/1_synth.v: export SYNTH_SDC = $(CURDIR)/$(SDC_gemv_engine)
$(BUILD)/gemv_engine_eco/1_synth.v: export SYNTH_MACROS = $(MACROS_gemv_engine)
$(BUILD)/gemv_engine_eco/1_synth.v: export SYNTH_BLACKBOXES = $(BLACKBOXES_gemv_engine)
$(BUILD)/gemv_engine_eco/1_synth.v: export SYNTH_BLOCK_LEFS = $(BLOCK_LEFS_gemv_engine)
$(BUILD)/gemv_engine_eco/1_synth.v: export SYNTH_BLOCK_LIBS = $(BLOCK_LIBS_gemv_engine)
$(BUILD)/gemv_engine_eco/1_synth.v: export SYNTH_PARAMETERS =
$(BUILD)/gemv_engine_eco/1_synth.v: $(BUILD)/gemv_engine_eco/1_synth.stamp
	@mkdir -p $(BUILD)/gemv_engine_eco/reports/synth
	$(call run_synthesis,gemv_engine,$@,$(BUILD)/gemv_engine_eco/reports/synth)
	@cat $(BUILD)/gemv_engine_eco/reports/synth/flavours.txt

$(eval $(call copy_netlist,gemv_engine_revb_eco,gemv_engine_eco))

.PHONY: eco-synth
eco-synth: $(BUILD)/gemv_engine_eco/1_synth.v

# ECO ON THE ROUTED TOPS
# $(1) ECO level, $(2) its release level, $(3) revision, $(4) slice level
ECO_LIBERTY := $(shell FLOW_HOME=$(FLOW_HOME) tclsh flow/gemv_engine/eco_liberty.tcl 2>/dev/null)
ECO_SCRIPTS := flow/gemv_engine/eco_change.tcl flow/gemv_engine/eco_repair.tcl flow/gemv_engine/eco_route.tcl \
	flow/gemv_engine/eco_final.tcl flow/gemv_engine/setup.tcl flow/gemv_engine/revb.tcl

define eco_level
$(1)_ENV = DESIGN=gemv_engine REVISION=$(3) BUILD_DIR=$(CURDIR)/$(BUILD)/$(1) \
	SDC_FILE=$(CURDIR)/$(BUILD)/$(1)/flow.sdc NETLIST=$(CURDIR)/$(BUILD)/$(1)/1_synth.v \
	MACROS="$(MACROS_gemv_engine)" BLOCK_LEFS="$$(BLOCK_LEFS_$(2))" BLOCK_LIBS="$$(BLOCK_LIBS_$(2))" \
	BLOCK_GDS="$$(BLOCK_GDS_$(2))" SLICE_LATENCY="$$(BLOCK_LATENCY_$(2):%=$(CURDIR)/%)" \
	RELEASE_DIR=$(CURDIR)/$(BUILD)/$(2) ECO_PATCH=$(CURDIR)/$(BUILD)/$(1)/eco_patch.json

$(BUILD)/$(1)/flow.sdc: $(BUILD)/$(2)/flow.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# Functional patch between the release's routed netlist and the change's synthesis
$(BUILD)/$(1)/eco_patch.json: $(BUILD)/$(2)/6_final.odb $(BUILD)/$(1)/1_synth.v flow/lib/eco_patch.py \
		flow/gemv_engine/eco_liberty.tcl $$(BLOCK_LEFS_$(2):$(CURDIR)/%=%)
	@mkdir -p $(BUILD)/$(1)/logs
	@test -n "$(ECO_LIBERTY)" || { echo "eco: no Liberty files"; exit 1; }
	python3 flow/lib/eco_patch.py --routed $(BUILD)/$(2)/6_final.logic.v --changed $(BUILD)/$(1)/1_synth.v \
	  --liberty $(ECO_LIBERTY) --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $$(BLOCK_LEFS_$(2)) \
	  --patch $$@ > $(BUILD)/$(1)/logs/eco_patch.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/eco_patch.log; exit 1; }
	@grep -v 'now from' $(BUILD)/$(1)/logs/eco_patch.log

$(BUILD)/$(1)/7_1_change.stamp: $(BUILD)/$(2)/6_final.odb $(BUILD)/$(1)/eco_patch.json $(BUILD)/$(1)/flow.sdc \
		$(FLOW_LIB) $(ECO_SCRIPTS) FORCE
	$$(call stamp)

$(BUILD)/$(1)/7_2_repair.stamp: $(BUILD)/$(1)/7_1_change.odb $(FLOW_LIB) $(ECO_SCRIPTS) FORCE
	$$(call stamp)

$(BUILD)/$(1)/6_final.stamp: $(BUILD)/$(1)/7_2_repair.odb $(FLOW_LIB) $(ECO_SCRIPTS) FORCE
	$$(call stamp)

$(BUILD)/$(1)/7_1_change.odb: $(BUILD)/$(1)/7_1_change.stamp
	$$($(1)_ENV) $$(call run_layout,flow/gemv_engine/eco_change.tcl,$(BUILD)/$(1)/logs/7_1_change.log)
	@grep -h "^eco:\|^7_1_change:" $(BUILD)/$(1)/logs/7_1_change.log | grep -v " on leaf " | sort -u

$(BUILD)/$(1)/7_2_repair.odb: $(BUILD)/$(1)/7_2_repair.stamp
	$$($(1)_ENV) $$(call run_layout,flow/gemv_engine/eco_repair.tcl,$(BUILD)/$(1)/logs/7_2_repair.log)
	@grep -h "^7_2_repair:" $(BUILD)/$(1)/logs/7_2_repair.log | sort -u

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/6_final.stamp
	$$($(1)_ENV) $$(call run_layout,flow/gemv_engine/eco_final.tcl,$(BUILD)/$(1)/logs/6_final.log)
	@grep -h "^6_final:" $(BUILD)/$(1)/logs/6_final.log | sort -u

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb flow/lib/merge_gds.py $$(BLOCK_GDS_$(2))
	MERGE_DEF=$(CURDIR)/$(BUILD)/$(1)/6_final.def MERGE_GDS=$(CURDIR)/$$@ MERGE_TOP=gemv_engine \
	MERGE_LEFS="$$(BLOCK_LEFS_$(2))" MERGE_BLOCK_GDS="$$(BLOCK_GDS_$(2):%=$(CURDIR)/%)" MACROS="$(MACROS_gemv_engine)" \
	MERGE_EMPTY="$$(sort $(MACROS_gemv_engine) $$(BLOCK_MACROS_$(2)))" \
	klayout -zz -r flow/lib/merge_gds.py > $(BUILD)/$(1)/logs/6_gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/6_gds.log; exit 1; }
	@tail -3 $(BUILD)/$(1)/logs/6_gds.log
endef

$(eval $(call eco_level,gemv_engine_eco,gemv_engine,A,gemv_slice))
$(eval $(call eco_level,gemv_engine_revb_eco,gemv_engine_revb,B,gemv_slice_revb))

.PHONY: eco-layout eco-layout-a eco-layout-b
eco-layout-a: $(BUILD)/gemv_engine_eco/6_final.odb $(BUILD)/gemv_engine_eco/6_final.gds
eco-layout-b: $(BUILD)/gemv_engine_revb_eco/6_final.odb $(BUILD)/gemv_engine_revb_eco/6_final.gds
eco-layout: eco-layout-a eco-layout-b

# HAND-OFF VIEWS OF THE CHANGED TOPS
# The same files as make handoff, from each revision's ECO top and its slice
.PHONY: handoff-eco
$(eval $(call handoff_rules,A with STREAM_WAIT,gemv_slice,gemv_engine_eco,$(BUILD)/handoff/revision_a_eco,$(BUILD)/handoff/work/revision_a_eco))
$(eval $(call handoff_rules,B with STREAM_WAIT,gemv_slice_revb,gemv_engine_revb_eco,$(BUILD)/handoff/revision_b_eco,$(BUILD)/handoff/work/revision_b_eco))

handoff-eco: $(BUILD)/handoff/revision_a_eco/MANIFEST.txt $(BUILD)/handoff/revision_b_eco/MANIFEST.txt
	@cat $^
