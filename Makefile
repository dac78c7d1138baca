THREADS ?= 8
BUILD ?= build
PICTURE_DIR ?= doc
REVISION ?= A
LEVELS_A := gemv_slice gemv_engine
LEVELS_B := gemv_slice_revb gemv_engine_revb
LEVELS := $(LEVELS_A)
ALL_LEVELS := $(LEVELS_A) $(LEVELS_B)
LEVEL ?= $(LEVELS_$(REVISION))

.DEFAULT_GOAL := all
include tools/tools.mk

export FLOW_DIR := $(CURDIR)/flow
export FLOW_HOME

.DELETE_ON_ERROR:
.PHONY: all synth synth-slice synth-engine floorplan place cts clock route eco-stage final gds abstract picture eco clean FORCE

all: final abstract $(if $(filter A,$(REVISION)),picture)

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

# REVISIONS
# Revision B lays out revision A's netlists in its own outline. Each level has its
# design, its revision, and for the engines the slice level whose views it is
# built on. The settings of revision B's floorplan are in flow/DESIGN/revb.tcl.
DESIGN_gemv_slice := gemv_slice
DESIGN_gemv_engine := gemv_engine
DESIGN_gemv_slice_revb := gemv_slice
DESIGN_gemv_engine_revb := gemv_engine
REVISION_gemv_slice := A
REVISION_gemv_engine := A
REVISION_gemv_slice_revb := B
REVISION_gemv_engine_revb := B
SLICE_LEVEL_gemv_engine := gemv_slice
SLICE_LEVEL_gemv_engine_revb := gemv_slice_revb
SETTINGS_A = flow/$(1)/setup.tcl
SETTINGS_B = flow/$(1)/setup.tcl flow/$(1)/revb.tcl

# The engine is built on its slice's abstract and timing views, and on the mean
# clock latency that the slice's flow measured behind its clock pin.
define engine_inputs
BLACKBOXES_$(1) := gemv_slice
BLOCK_LEFS_$(1) := $(CURDIR)/$(BUILD)/$(2)/abstract/gemv_slice.lef
BLOCK_LIBS_$(1) := $(CURDIR)/$(BUILD)/$(2)/abstract/gemv_slice_SS.lib
BLOCK_LATENCY_$(1) := $(BUILD)/$(2)/abstract/gemv_slice_SS.latency
BLOCK_GDS_$(1) := $(BUILD)/$(2)/6_final.gds
BLOCK_MACROS_$(1) := $(MACROS_gemv_slice)
endef
$(eval $(call engine_inputs,gemv_engine,gemv_slice))
$(eval $(call engine_inputs,gemv_engine_revb,gemv_slice_revb))
SLICE_VIEWS := $(BUILD)/gemv_slice/abstract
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
# $(1) level, $(2) stage, $(3) stage before, $(4) script in flow/DESIGN
define layout_stage
$(BUILD)/$(1)/$(2).stamp: $(BUILD)/$(1)/$(3).odb $(BUILD)/$(1)/flow.sdc $(FLOW_LIB) \
		$$(call SETTINGS_$$(REVISION_$(1)),$$(DESIGN_$(1))) flow/$$(DESIGN_$(1))/$(4) $$(STAGE_INPUTS_$(1)_$(2)) FORCE
	$$(call stamp)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@mkdir -p $(BUILD)/$(1)/logs
	$$($(1)_ENV) $$(call run_layout,flow/$$(DESIGN_$(1))/$(4),$(BUILD)/$(1)/logs/$(2).log)
	@grep -h "^$(2):" $(BUILD)/$(1)/logs/$(2).log | sort -u
	@echo "$$$$(date -u '+%Y-%m-%d %H:%M') $(1) $$$$(cat $(BUILD)/$(1)/$(2).status)" >> $(BUILD)/flow_status.txt
endef

# The engine's tree is balanced against its slice's latency, and the second ECO
# round runs the first round's script.
STAGE_INPUTS_gemv_engine_4_cts = $(BLOCK_LATENCY_gemv_engine)
STAGE_INPUTS_gemv_engine_revb_4_cts = $(BLOCK_LATENCY_gemv_engine_revb)
$(foreach level,$(ALL_LEVELS),$(eval STAGE_INPUTS_$(level)_5_2_eco = flow/$(DESIGN_$(level))/eco.tcl))

# SYNTHESIS
define synth_rules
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
endef

# Revision B takes revision A's netlist as it is.
define copy_netlist
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(2)/1_synth.v
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# LEVEL RULES
define level_rules
$(1)_ENV = DESIGN=$$(DESIGN_$(1)) REVISION=$$(REVISION_$(1)) BUILD_DIR=$(CURDIR)/$(BUILD)/$(1) \
	SDC_FILE=$(CURDIR)/$(BUILD)/$(1)/flow.sdc NETLIST=$(CURDIR)/$(BUILD)/$(1)/1_synth.v \
	MACROS="$$(MACROS_$$(DESIGN_$(1)))" BLOCK_LEFS="$$(BLOCK_LEFS_$(1))" BLOCK_LIBS="$$(BLOCK_LIBS_$(1))" \
	BLOCK_GDS="$$(BLOCK_GDS_$(1))" SLICE_LATENCY="$$(BLOCK_LATENCY_$(1):%=$(CURDIR)/%)"

# The layout's constraints are the functional ones with scan_en left free, so
# that repair also sees the shift paths from each QN to the next SI.
$(BUILD)/$(1)/flow.sdc: $$(SDC_$$(DESIGN_$(1)))
	@mkdir -p $$(@D)
	grep -v '^[[:space:]]*set_case_analysis .*scan_en' $$< \
	  | sed 's|\[file dirname \[info script\]\]|$(CURDIR)/$$(<D)|g' > $$@

# Floorplan, macros, scan flops, taps, power grid and pins. An engine's floorplan
# also reads its slice's abstract and timing view, so a new slice lays out the
# engine again even where the netlist stays the same.
$(BUILD)/$(1)/2_floorplan.stamp: $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/flow.sdc $(FLOW_LIB) \
		$$(call SETTINGS_$$(REVISION_$(1)),$$(DESIGN_$(1))) flow/$$(DESIGN_$(1))/floorplan.tcl \
		$$(BLOCK_LEFS_$(1):$(CURDIR)/%=%) $$(BLOCK_LIBS_$(1):$(CURDIR)/%=%) FORCE
	$$(call stamp)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.stamp
	@mkdir -p $(BUILD)/$(1)/logs
	$$($(1)_ENV) $$(call run_layout,flow/$$(DESIGN_$(1))/floorplan.tcl,$(BUILD)/$(1)/logs/2_floorplan.log)

# Placement, scan chains, clock tree, routing, two ECO rounds on the routed
# database and the final layout each go on from the stage before.
$(call layout_stage,$(1),3_place,2_floorplan,place.tcl)
$(call layout_stage,$(1),4_cts,3_place,clock.tcl)
$(call layout_stage,$(1),5_route,4_cts,route.tcl)
$(call layout_stage,$(1),5_1_eco,5_route,eco.tcl)
$(call layout_stage,$(1),5_2_eco,5_1_eco,eco2.tcl)
$(call layout_stage,$(1),6_final,5_2_eco,final.tcl)

# GDS merged with the cells' and blocks' own layouts
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb flow/lib/merge_gds.py $$(BLOCK_GDS_$(1))
	MERGE_DEF=$(CURDIR)/$(BUILD)/$(1)/6_final.def MERGE_GDS=$(CURDIR)/$$@ MERGE_TOP=$$(DESIGN_$(1)) \
	MERGE_LEFS="$$(BLOCK_LEFS_$(1))" MERGE_BLOCK_GDS="$$(BLOCK_GDS_$(1):%=$(CURDIR)/%)" MACROS="$$(MACROS_$$(DESIGN_$(1)))" \
	MERGE_EMPTY="$$(sort $$(MACROS_$$(DESIGN_$(1))) $$(BLOCK_MACROS_$(1)))" \
	klayout -zz -r flow/lib/merge_gds.py > $(BUILD)/$(1)/logs/6_gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/6_gds.log; exit 1; }
	@tail -3 $(BUILD)/$(1)/logs/6_gds.log

# Picture of the routed level, drawn by OpenROAD at a scale that shows cells
# and shrunk by KLayout
$(PICTURE_DIR)/$(1).png: $(BUILD)/$(1)/6_final.odb flow/lib/picture.tcl flow/lib/palette.py
	@mkdir -p $(BUILD)/$(1)/logs $(PICTURE_DIR)
	DESIGN=$$(DESIGN_$(1)) MACROS="$$(MACROS_$$(DESIGN_$(1)))" BLOCK_LEFS="$$(BLOCK_LEFS_$(1))" \
	PICTURE_DEF=$(CURDIR)/$(BUILD)/$(1)/6_final.def PICTURE_PNG=$(CURDIR)/$$@ PICTURE_RESOLUTION=0.22 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture.tcl \
	  > $(BUILD)/$(1)/logs/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/picture.log; exit 1; }
	PICTURE_PNG=$(CURDIR)/$$@ PICTURE_WIDTH=$$(PICTURE_WIDTH_$$(DESIGN_$(1))) klayout -zz -r flow/lib/palette.py

# Placement picture of the level, cells coloured by the unit that owns them
$(PICTURE_DIR)/$(1)_placement.png: $(BUILD)/$(1)/6_final.odb flow/lib/placement_picture.py
	@mkdir -p $(BUILD)/$(1)/logs $(PICTURE_DIR)
	MACROS="$$(MACROS_$$(DESIGN_$(1)))" BLOCK_LEFS="$$(BLOCK_LEFS_$(1))" \
	PICTURE_DEF=$(CURDIR)/$(BUILD)/$(1)/6_final.def PICTURE_PNG=$(CURDIR)/$$@ \
	PICTURE_WIDTH=$$(PLACEMENT_WIDTH_$$(DESIGN_$(1))) QT_QPA_PLATFORM=offscreen \
	klayout -z -nc -rx -r flow/lib/placement_picture.py \
	  > $(BUILD)/$(1)/logs/placement_picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/placement_picture.log; exit 1; }
endef

PICTURE_WIDTH_gemv_slice := 800
PICTURE_WIDTH_gemv_engine := 1000
PLACEMENT_WIDTH_gemv_slice := 800
PLACEMENT_WIDTH_gemv_engine := 1100

# Static drop map of each top from a sign-off run's per-pin voltages on VDD, at
# 1 um a pixel on a scale of 0 to 8 mV, the worst pin ringed. IR_RUN names the
# run's folder under build/signoff, IR_SUFFIX the pictures' ending.
IR_DIE_gemv_engine := 491.52 307.2
IR_DIE_gemv_engine_revb := 465.6 307.2
IR_RUN ?=
IR_SUFFIX ?= _ir

.PHONY: ir-pictures
ir-pictures:
	@for level in gemv_engine gemv_engine_revb; do \
	  case $$level in gemv_engine) die="$(IR_DIE_gemv_engine)";; *) die="$(IR_DIE_gemv_engine_revb)";; esac; \
	  python3 scripts/ir_map.py $(BUILD)/signoff/$(IR_RUN)$$level/ir/VDD.voltage.csv \
	    $(PICTURE_DIR)/$${level}$(IR_SUFFIX).png --die $$die || exit 1; \
	done

$(foreach level,$(LEVELS_A),$(eval $(call synth_rules,$(level))))
$(eval $(call copy_netlist,gemv_slice_revb,gemv_slice))
$(eval $(call copy_netlist,gemv_engine_revb,gemv_engine))
$(foreach level,$(ALL_LEVELS),$(eval $(call level_rules,$(level))))

# SLICE ABSTRACT
# The slice's LEF and one timing view a corner, each corner in a session of its
# own, from the routed slice and its extracted wires, and from constraints
# without set_driving_cell, the scan enable's case analysis or the functional
# mode's setup exceptions on scan paths, so that the views keep the shift arcs.
# The copy reads its neighbours from the constraints folder.
define slice_views
$(BUILD)/$(1)/abstract/abstract.sdc: $(SDC_gemv_slice)
	@mkdir -p $$(@D)
	awk '/\\$$$$/ { line = line substr($$$$0, 1, length($$$$0) - 1); next } \
	     { line = line $$$$0; if (line !~ /^[[:space:]]*(set_driving_cell|set_case_analysis .*scan_en)/ && \
	       line !~ /set_false_path -setup -to .*scan_/) print line; line = "" }' $$< \
	  | sed 's|\[file dirname \[info script\]\]|$(CURDIR)/$$(<D)|g' > $$@

$(BUILD)/$(1)/abstract/abstract.stamp: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/abstract/abstract.sdc \
		$(FLOW_LIB) flow/gemv_slice/abstract.tcl FORCE
	$$(call stamp)

$(BUILD)/$(1)/abstract/gemv_slice.lef: $(BUILD)/$(1)/abstract/abstract.stamp
	@mkdir -p $(BUILD)/$(1)/logs
	for corner in SS TT FF; do \
	  $$($(1)_ENV) CORNER=$$$$corner ABSTRACT_STAGE=6_final ABSTRACT_SDC=$(CURDIR)/$(BUILD)/$(1)/abstract/abstract.sdc \
	  $$(call run_layout,flow/gemv_slice/abstract.tcl,$(BUILD)/$(1)/logs/abstract_$$$$corner.log); \
	done

$(BUILD)/$(1)/abstract/gemv_slice_SS.lib $(BUILD)/$(1)/abstract/gemv_slice_SS.latency: $(BUILD)/$(1)/abstract/gemv_slice.lef
endef

$(eval $(call slice_views,gemv_slice))
$(eval $(call slice_views,gemv_slice_revb))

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
abstract: $(BUILD)/$(if $(filter B,$(REVISION)),gemv_slice_revb,gemv_slice)/abstract/gemv_slice.lef
picture: $(foreach level,$(LEVEL),$(PICTURE_DIR)/$(level).png $(PICTURE_DIR)/$(level)_placement.png)

# An ECO round on a saved stage of one level: make eco LEVEL=gemv_slice ECO_STAGE=3_place ECO_SCRIPT=FILE
ECO_STAGE ?= 3_place
eco:
	@test -n "$(ECO_SCRIPT)" -a "$(words $(LEVEL))" = 1 || { echo "eco: give one LEVEL and an ECO_SCRIPT"; exit 1; }
	$($(LEVEL)_ENV) ECO_STAGE=$(ECO_STAGE) ECO_SCRIPT=$(abspath $(ECO_SCRIPT)) \
	  $(call run_layout,flow/lib/eco_round.tcl,$(BUILD)/$(LEVEL)/logs/eco_$(basename $(notdir $(ECO_SCRIPT))).log)

clean:
	rm -rf $(foreach level,$(ALL_LEVELS),$(BUILD)/$(level))

# SIGN-OFF
# Every level of both revisions to GDS, then the sign-off command on each level,
# one run at a time, slices before their engines, its early run on each placed
# level, and the project's own checks of both revisions. A level or check that
# fails does not stop the others; the target fails at the end if any did, and
# build/signoff/summary.txt lists each.
SIGNOFF_JOBS ?= 8
SIGNOFF_LEVELS ?= gemv_slice gemv_engine gemv_slice_revb gemv_engine_revb
SIGNOFF_SUMMARY := $(BUILD)/signoff/summary.txt
signoff_step = { $(2) > $(BUILD)/signoff/$(1).log 2>&1 && echo "PASS $(1)" || echo "FAIL $(1)"; } | tee -a $(SIGNOFF_SUMMARY)

.PHONY: signoff
signoff:
	@mkdir -p $(BUILD)/signoff
	@: > $(SIGNOFF_SUMMARY)
	@$(call signoff_step,build_revision_a,$(MAKE) all REVISION=A)
	@$(call signoff_step,build_revision_b,$(MAKE) all REVISION=B)
	@$(call signoff_step,views_revision_a,$(MAKE) handoff REVISION=A)
	@$(call signoff_step,views_revision_b,$(MAKE) handoff REVISION=B)
	@for level in $(SIGNOFF_LEVELS); do \
	  $(call signoff_step,signoff_$$level,signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$$level); \
	  grep -h "^SIGNOFF " $(BUILD)/signoff/signoff_$$level.log | tail -1 | sed "s/^/$$level: /" | tee -a $(SIGNOFF_SUMMARY); \
	done
	@for level in $(SIGNOFF_LEVELS); do \
	  $(call signoff_step,early_$$level,signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/$$level/3_place.def --out $(BUILD)/signoff/$$level.early); \
	done
	@for revision in A B; do \
	  for check in check-flow check-slvt check-xprop check-scan check-flat-timing check-idle-power check-floorplan; do \
	    $(call signoff_step,$${check}_$$revision,$(MAKE) $$check CHECK_REVISION=$$revision); \
	  done; \
	  $(call signoff_step,report-latency_$$revision,$(MAKE) report-latency CHECK_REVISION=$$revision); \
	done
	@$(call signoff_step,equiv_revision_a,$(MAKE) equiv)
	@$(call signoff_step,equiv_revision_b,$(MAKE) equiv-revb)
	@$(call signoff_step,check-pins_engine,$(MAKE) check-pins)
	@$(call signoff_step,check-pins_slice,$(MAKE) check-pins PINS_A=$(BUILD)/gemv_slice/6_final.def PINS_B=$(BUILD)/gemv_slice_revb/6_final.def)
	@$(call signoff_step,check-bad-inputs,$(MAKE) check-bad-inputs)
	@$(call signoff_step,check-floorplan-bad-inputs,bash tests/check_floorplan_bad.sh)
	@$(call signoff_step,benches,$(MAKE) benches)
	@! grep -q "^FAIL\|: SIGNOFF \(FAIL\|OPEN\)" $(SIGNOFF_SUMMARY)

# PROJECT CHECKS AND EQUIVALENCE
include checks.mk
include equiv.mk
include handoff.mk
include benches.mk

FORCE:
