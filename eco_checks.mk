.PHONY: checks-eco check-pins-eco eco-pictures check-eco-bad-inputs bad-eco-checks bad-pins-eco \
	bad-equiv-eco bad-eco-picture

# The include leaves the default goal of the including Makefile as it was.
eco_checks_default_goal := $(.DEFAULT_GOAL)

# Each ECO top and the release top that it changes
ECO_TOP_A ?= gemv_engine_eco
ECO_TOP_B ?= gemv_engine_revb_eco
ECO_RELEASE_$(ECO_TOP_A) := gemv_engine
ECO_RELEASE_$(ECO_TOP_B) := gemv_engine_revb

# PROJECT CHECKS
# Every project check of the top, on each revision's ECO top and its release
# slice (CHECK_ECO in checks.mk). A check that fails does not stop the others.
ECO_CHECKS := check-slvt check-xprop check-scan check-flat-timing check-idle-power check-floorplan report-latency

checks-eco:
	@runs=0; failed=0; for revision in A B; do \
	  for check in $(ECO_CHECKS); do \
	    runs=$$((runs + 1)); \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check CHECK_ECO=1 CHECK_REVISION=$$revision \
	      && echo "PASS $$check revision $$revision ECO" \
	      || { echo "FAIL $$check revision $$revision ECO"; failed=$$((failed + 1)); }; \
	  done; \
	done; \
	echo "checks-eco: $$failed of $$runs failed"; test $$failed = 0

# PIN COMPARISON
# Each ECO top keeps its release top's outline and pins exactly. Revision B's
# ECO top is held to revision A's as check-pins holds the release tops.
ECO_PIN_PAIRS := $(ECO_RELEASE_$(ECO_TOP_A)):$(ECO_TOP_A):none $(ECO_RELEASE_$(ECO_TOP_B)):$(ECO_TOP_B):none \
	$(ECO_TOP_A):$(ECO_TOP_B):east

check-pins-eco:
	@failed=0; for pair in $(ECO_PIN_PAIRS); do \
	  set -- $$(echo $$pair | tr : ' '); \
	  python3 scripts/compare_pins.py $(BUILD)/$$1/6_final.def $(BUILD)/$$2/6_final.def --edge $$3 \
	    || failed=$$((failed + 1)); \
	done; \
	echo "check-pins-eco: $$failed of $(words $(ECO_PIN_PAIRS)) comparisons failed"; test $$failed = 0

# PLACEMENT PICTURES
# The release top's placement picture, with the cells that the ECO added drawn
# in a colour of their own and ringed
define eco_picture
$(PICTURE_DIR)/$(1)_placement.png: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/eco_cells.txt flow/lib/placement_picture.py
	@mkdir -p $(BUILD)/$(1)/logs $(PICTURE_DIR)
	MACROS="$(MACROS_gemv_engine)" BLOCK_LEFS="$(BLOCK_LEFS_$(ECO_RELEASE_$(1)))" \
	PICTURE_DEF=$(abspath $(BUILD)/$(1)/6_final.def) PICTURE_MARKED=$(abspath $(BUILD)/$(1)/eco_cells.txt) \
	PICTURE_PNG=$$(abspath $$@) PICTURE_WIDTH=$(PLACEMENT_WIDTH_gemv_engine) QT_QPA_PLATFORM=offscreen \
	klayout -z -nc -rx -r flow/lib/placement_picture.py \
	  > $(BUILD)/$(1)/logs/placement_picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/placement_picture.log; exit 1; }
	@grep -h '^marked:' $(BUILD)/$(1)/logs/placement_picture.log
endef

$(foreach level,$(ECO_TOP_A) $(ECO_TOP_B),$(eval $(call eco_picture,$(level))))

# Picture of each routed ECO top, drawn as the release tops' are
define eco_layout_picture
$(PICTURE_DIR)/$(1).png: $(BUILD)/$(1)/6_final.odb flow/lib/picture.tcl flow/lib/palette.py
	@mkdir -p $(BUILD)/$(1)/logs $(PICTURE_DIR)
	DESIGN=gemv_engine MACROS="$(MACROS_gemv_engine)" BLOCK_LEFS="$(BLOCK_LEFS_$(ECO_RELEASE_$(1)))" \
	PICTURE_DEF=$(abspath $(BUILD)/$(1)/6_final.def) PICTURE_PNG=$$(abspath $$@) PICTURE_RESOLUTION=0.22 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture.tcl \
	  > $(BUILD)/$(1)/logs/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/picture.log; exit 1; }
	PICTURE_PNG=$$(abspath $$@) PICTURE_WIDTH=$(PICTURE_WIDTH_gemv_engine) klayout -zz -r flow/lib/palette.py
endef

$(foreach level,$(ECO_TOP_A) $(ECO_TOP_B),$(eval $(call eco_layout_picture,$(level))))

eco-pictures: $(PICTURE_DIR)/$(ECO_TOP_A)_placement.png $(PICTURE_DIR)/$(ECO_TOP_B)_placement.png \
	$(PICTURE_DIR)/$(ECO_TOP_A).png $(PICTURE_DIR)/$(ECO_TOP_B).png

# BAD INPUTS
# Each addition must fail where its input is missing or wrong, for the reason given.
ECO_BAD_TOP := gemv_engine_eco_absent
ECO_BAD_RUN = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) CHECK_ECO=1 CHECK_TOP_LEVEL=$(ECO_BAD_TOP) CHECKS=$(BAD_DIR)/eco

check-eco-bad-inputs: bad-eco-checks bad-pins-eco bad-equiv-eco bad-eco-picture

# Every project check on an ECO top that was never laid out. Latency takes one
# corner here, since the slice's sessions come first.
bad-eco-checks:
	$(call expect_failure,$@-slvt,$(call ECO_BAD_RUN,check-slvt),^FAIL slvt_share: no placed DEF of gemv_engine (..))
	$(call expect_failure,$@-xprop,$(call ECO_BAD_RUN,check-xprop),^FAIL xprop: no netlist of gemv_engine (..))
	$(call expect_failure,$@-scan,$(call ECO_BAD_RUN,check-scan-engine),^FAIL scan_shift: no chain list of gemv_engine)
	$(call expect_failure,$@-flat-timing,$(call ECO_BAD_RUN,check-flat-timing),^FAIL flat_timing: no placed database of $(ECO_BAD_TOP))
	$(call expect_failure,$@-idle-power,$(call ECO_BAD_RUN,check-idle-power),^FAIL flat_timing: no placed database of $(ECO_BAD_TOP))
	$(call expect_failure,$@-floorplan,$(call ECO_BAD_RUN,check-floorplan),^FAIL inputs: no readable DEF in FLOORPLAN_DEF (.*/$(ECO_BAD_TOP)/6_final.def.))
	$(call expect_failure,$@-latency,$(call ECO_BAD_RUN,report-latency LATENCY_CORNERS=SS),$(ECO_BAD_TOP)/flow.sdc: No such file)

# An ECO top that is missing, and a top whose east edge moved under --edge none
bad-pins-eco:
	$(call expect_failure,$@-absent,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-pins-eco ECO_TOP_B=$(ECO_BAD_TOP),^FAIL compare_pins: cannot read $(BUILD)/$(ECO_BAD_TOP)/6_final.def)
	$(call expect_failure,$@-outline,python3 scripts/compare_pins.py tests/cases/pins/engine_a.def tests/cases/pins/engine_b_good.def --edge none,^FAIL compare_pins: 13 differences)

bad-equiv-eco:
	$(call expect_failure,$@,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv-engine-eco EQUIV_NETLIST_gemv_engine_eco=$(BAD_DIR)/$(ECO_BAD_TOP)/6_final.v,^FAIL equiv gemv_engine: no netlist)

# A list that is missing, and one that names a cell that the DEF does not hold
bad-eco-picture:
	@mkdir -p $(BAD_DIR)
	printf 'u_drain.pack_0\nu_reg_file.stream_wait_absent\n' > $(BAD_DIR)/eco_cells_unknown.txt
	$(call expect_failure,$@-absent,PICTURE_MARKED=$(BAD_DIR)/$(ECO_BAD_TOP)/eco_cells.txt QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/lib/placement_picture.py,cannot read the marked cells)
	$(call expect_failure,$@-unknown,PICTURE_MARKED=$(BAD_DIR)/eco_cells_unknown.txt PICTURE_DEF=tests/cases/checks/slvt/gemv_engine.def BLOCK_LEFS="$(BLOCK_LEFS_gemv_engine)" QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/lib/placement_picture.py,1 of its names are not in the DEF$(comma) such as u_reg_file.stream_wait_absent)

.DEFAULT_GOAL := $(eco_checks_default_goal)
