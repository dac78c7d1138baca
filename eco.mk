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
