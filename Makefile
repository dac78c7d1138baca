THREADS ?= 8
BUILD ?= build
PICTURE_DIR ?= doc
LEVELS := gemv_slice gemv_engine
LEVEL ?= $(LEVELS)

include tools/tools.mk

export FLOW_DIR := $(CURDIR)/flow
export FLOW_HOME

.DELETE_ON_ERROR:
.PHONY: all synth synth-slice synth-engine floorplan place cts clock route eco-stage final gds abstract picture eco clean FORCE

all: final abstract picture

# DESIGN INPUTS
# Sources come from each level's design file. The top keeps the slice's RTL among
# its sources, and synthesis leaves the slice as a black box.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

DESIGN_FILE_gemv_slice := designs/gemv_slice.json
DESIGN_FILE_gemv_engine := design.json
RTL_gemv_slice = $(call design_files,$(DESIGN_FILE_gemv_slice))
RTL_gemv_engine = $(call design_files,$(DESIGN_FILE_gemv_engine))

SDC_gemv_slice ?= constraints/gemv_slice.func.sdc
SDC_gemv_engine ?= constraints/gemv_engine.func.sdc

MACROS_gemv_slice := fakeram_256x128 fakeram7_256x32
MACROS_gemv_engine := fakeram_256x128

# The engine is built on the slice's abstract and its slow timing view.
SLICE_VIEWS := $(BUILD)/gemv_slice/abstract
BLACKBOXES_gemv_engine := gemv_slice
BLOCK_LEFS_gemv_engine := $(CURDIR)/$(SLICE_VIEWS)/gemv_slice.lef
BLOCK_LIBS_gemv_engine := $(CURDIR)/$(SLICE_VIEWS)/gemv_slice_SS.lib
BLOCK_GDS_gemv_engine := $(BUILD)/gemv_slice/6_final.gds
BLOCK_MACROS_gemv_engine := $(MACROS_gemv_slice)
PARAMETERS_gemv_slice ?=

# CONTENT STAMPS
# A stage's stamp holds the checksums of its inputs and its settings, and is only
# rewritten when they change. Stages depend on stamps, so make restarts from the
# first stage whose inputs differ in content, whatever their dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_LIB := $(wildcard flow/lib/*.tcl) $(wildcard tools/hooks/*.tcl)

# LAYOUT STAGES
# $(1) level, $(2) stage, $(3) stage before, $(4) script in flow/LEVEL
define layout_stage
$(BUILD)/$(1)/$(2).stamp: $(BUILD)/$(1)/$(3).odb $(BUILD)/$(1)/flow.sdc $(FLOW_LIB) \
		flow/$(1)/setup.tcl flow/$(1)/$(4) FORCE
	$$(call stamp)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@mkdir -p $(BUILD)/$(1)/logs
	$$($(1)_ENV) $$(call run_layout,flow/$(1)/$(4),$(BUILD)/$(1)/logs/$(2).log)
	@grep -h "^$(2):" $(BUILD)/$(1)/logs/$(2).log | sort -u
	@echo "$$$$(date -u '+%Y-%m-%d %H:%M') $$$$(cat $(BUILD)/$(1)/$(2).status)" >> $(BUILD)/flow_status.txt
endef

# LEVEL RULES
define level_rules
$(1)_ENV = DESIGN=$(1) BUILD_DIR=$(CURDIR)/$(BUILD)/$(1) SDC_FILE=$(CURDIR)/$(BUILD)/$(1)/flow.sdc \
	NETLIST=$(CURDIR)/$(BUILD)/$(1)/1_synth.v MACROS="$$(MACROS_$(1))" \
	BLOCK_LEFS="$$(BLOCK_LEFS_$(1))" BLOCK_LIBS="$$(BLOCK_LIBS_$(1))" BLOCK_GDS="$$(BLOCK_GDS_$(1))"

# Synthesis
$(BUILD)/$(1)/1_synth.stamp: $$(RTL_$(1)) $$(SDC_$(1)) $(SYNTH_SCRIPT) flow/lib/asap7.tcl \
		$$(BLOCK_LEFS_$(1):$(CURDIR)/%=%) $$(BLOCK_LIBS_$(1):$(CURDIR)/%=%) FORCE
	@test -n "$$(RTL_$(1))" || { echo "$(1): no sources in $$(DESIGN_FILE_$(1))"; exit 1; }
	$$(call stamp,$$(SYNTH_EFFORT) $$(PARAMETERS_$(1)) $$(BLACKBOXES_$(1)))

$(BUILD)/$(1)/1_synth.v: export SYNTH_FILES = $$(abspath $$(RTL_$(1)))
$(BUILD)/$(1)/1_synth.v: export SYNTH_SDC = $(CURDIR)/$$(SDC_$(1))
$(BUILD)/$(1)/1_synth.v: export SYNTH_MACROS = $$(MACROS_$(1))
$(BUILD)/$(1)/1_synth.v: export SYNTH_BLACKBOXES = $$(BLACKBOXES_$(1))
$(BUILD)/$(1)/1_synth.v: export SYNTH_BLOCK_LEFS = $$(BLOCK_LEFS_$(1))
$(BUILD)/$(1)/1_synth.v: export SYNTH_BLOCK_LIBS = $$(BLOCK_LIBS_$(1))
$(BUILD)/$(1)/1_synth.v: export SYNTH_PARAMETERS = $$(PARAMETERS_$(1))
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.stamp
	@mkdir -p $(BUILD)/$(1)/reports/synth
	$$(call run_synthesis,$(1),$$@,$(BUILD)/$(1)/reports/synth)
	@cat $(BUILD)/$(1)/reports/synth/flavours.txt

# The layout's constraints are the functional ones with scan_en left free, so
# that repair also sees the shift paths from each QN to the next SI.
$(BUILD)/$(1)/flow.sdc: $$(SDC_$(1))
	@mkdir -p $$(@D)
	grep -v '^[[:space:]]*set_case_analysis .*scan_en' $$< \
	  | sed 's|\[file dirname \[info script\]\]|$(CURDIR)/$$(<D)|g' > $$@

# Floorplan, macros, scan flops, taps, power grid and pins
$(BUILD)/$(1)/2_floorplan.stamp: $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/flow.sdc $(FLOW_LIB) \
		flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl FORCE
	$$(call stamp)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.stamp
	@mkdir -p $(BUILD)/$(1)/logs
	$$($(1)_ENV) $$(call run_layout,flow/$(1)/floorplan.tcl,$(BUILD)/$(1)/logs/2_floorplan.log)

# Placement, scan chains, clock tree, routing, the ECO on the routed database and
# the final layout each go on from the stage before.
$(call layout_stage,$(1),3_place,2_floorplan,place.tcl)
$(call layout_stage,$(1),4_cts,3_place,clock.tcl)
$(call layout_stage,$(1),5_route,4_cts,route.tcl)
$(call layout_stage,$(1),5_1_eco,5_route,eco.tcl)
$(call layout_stage,$(1),6_final,5_1_eco,final.tcl)

# GDS merged with the cells' and blocks' own layouts
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb flow/lib/merge_gds.py $$(BLOCK_GDS_$(1))
	MERGE_DEF=$(CURDIR)/$(BUILD)/$(1)/6_final.def MERGE_GDS=$(CURDIR)/$$@ MERGE_TOP=$(1) \
	MERGE_LEFS="$$(BLOCK_LEFS_$(1))" MERGE_BLOCK_GDS="$$(BLOCK_GDS_$(1):%=$(CURDIR)/%)" MACROS="$$(MACROS_$(1))" \
	MERGE_EMPTY="$$(sort $$(MACROS_$(1)) $$(BLOCK_MACROS_$(1)))" \
	klayout -zz -r flow/lib/merge_gds.py > $(BUILD)/$(1)/logs/6_gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/6_gds.log; exit 1; }
	@tail -3 $(BUILD)/$(1)/logs/6_gds.log

# Picture of the routed level, drawn by OpenROAD at a scale that shows cells
# and shrunk by KLayout
$(PICTURE_DIR)/$(1).png: $(BUILD)/$(1)/6_final.odb flow/lib/picture.tcl flow/lib/palette.py
	@mkdir -p $(BUILD)/$(1)/logs $(PICTURE_DIR)
	DESIGN=$(1) MACROS="$$(MACROS_$(1))" BLOCK_LEFS="$$(BLOCK_LEFS_$(1))" \
	PICTURE_DEF=$(CURDIR)/$(BUILD)/$(1)/6_final.def PICTURE_PNG=$(CURDIR)/$$@ PICTURE_RESOLUTION=0.22 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture.tcl \
	  > $(BUILD)/$(1)/logs/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/picture.log; exit 1; }
	PICTURE_PNG=$(CURDIR)/$$@ PICTURE_WIDTH=$$(PICTURE_WIDTH_$(1)) klayout -zz -r flow/lib/palette.py
endef

PICTURE_WIDTH_gemv_slice := 800
PICTURE_WIDTH_gemv_engine := 1000

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# SLICE ABSTRACT
# The slice's LEF and one timing view a corner, each corner in a session of its
# own, from the routed slice and its extracted wires, and from constraints
# without set_driving_cell, the scan enable's case analysis or the functional
# mode's setup exceptions on scan paths, so that the views keep the shift arcs.
# The copy reads its neighbours from the constraints folder.
$(SLICE_VIEWS)/abstract.sdc: $(SDC_gemv_slice)
	@mkdir -p $(@D)
	awk '/\\$$/ { line = line substr($$0, 1, length($$0) - 1); next } \
	     { line = line $$0; if (line !~ /^[[:space:]]*(set_driving_cell|set_case_analysis .*scan_en)/ && \
	       line !~ /set_false_path -setup -to .*scan_/) print line; line = "" }' $< \
	  | sed 's|\[file dirname \[info script\]\]|$(CURDIR)/$(<D)|g' > $@

$(SLICE_VIEWS)/abstract.stamp: $(BUILD)/gemv_slice/6_final.odb $(SLICE_VIEWS)/abstract.sdc \
		$(FLOW_LIB) flow/gemv_slice/abstract.tcl FORCE
	$(call stamp)

$(SLICE_VIEWS)/gemv_slice.lef: $(SLICE_VIEWS)/abstract.stamp
	@mkdir -p $(BUILD)/gemv_slice/logs
	for corner in SS TT FF; do \
	  $(gemv_slice_ENV) CORNER=$$corner ABSTRACT_STAGE=6_final ABSTRACT_SDC=$(CURDIR)/$(SLICE_VIEWS)/abstract.sdc \
	  $(call run_layout,flow/gemv_slice/abstract.tcl,$(BUILD)/gemv_slice/logs/abstract_$$corner.log); \
	done

$(SLICE_VIEWS)/gemv_slice_SS.lib: $(SLICE_VIEWS)/gemv_slice.lef

# TARGETS
synth: $(foreach level,$(LEVEL),$(BUILD)/$(level)/1_synth.v)
synth-slice: $(BUILD)/gemv_slice/1_synth.v
synth-engine: $(BUILD)/gemv_engine/1_synth.v
floorplan: $(foreach level,$(LEVEL),$(BUILD)/$(level)/2_floorplan.odb)
place: $(foreach level,$(LEVEL),$(BUILD)/$(level)/3_place.odb)
cts clock: $(foreach level,$(LEVEL),$(BUILD)/$(level)/4_cts.odb)
route: $(foreach level,$(LEVEL),$(BUILD)/$(level)/5_route.odb)
eco-stage: $(foreach level,$(LEVEL),$(BUILD)/$(level)/5_1_eco.odb)
final: $(foreach level,$(LEVEL),$(BUILD)/$(level)/6_final.odb $(BUILD)/$(level)/6_final.gds)
gds: $(foreach level,$(LEVEL),$(BUILD)/$(level)/6_final.gds)
abstract: $(SLICE_VIEWS)/gemv_slice.lef
picture: $(foreach level,$(LEVEL),$(PICTURE_DIR)/$(level).png)

# An ECO round on a saved stage of one level: make eco LEVEL=gemv_slice ECO_STAGE=3_place ECO_SCRIPT=FILE
ECO_STAGE ?= 3_place
eco:
	@test -n "$(ECO_SCRIPT)" -a "$(words $(LEVEL))" = 1 || { echo "eco: give one LEVEL and an ECO_SCRIPT"; exit 1; }
	$($(LEVEL)_ENV) ECO_STAGE=$(ECO_STAGE) ECO_SCRIPT=$(abspath $(ECO_SCRIPT)) \
	  $(call run_layout,flow/lib/eco_round.tcl,$(BUILD)/$(LEVEL)/logs/eco_$(basename $(notdir $(ECO_SCRIPT))).log)

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

# PROJECT CHECKS AND EQUIVALENCE
include checks.mk
include equiv.mk

FORCE:
