.PHONY: handoff

# The include leaves the default goal of the including Makefile as it was.
handoff_default_goal := $(.DEFAULT_GOAL)

# HAND-OFF VIEWS
# One folder a revision, from the routed slice and engine levels of that revision
# (LEVELS_A, LEVELS_B). The files take the layouts' module names, gemv_slice and
# gemv_engine, whatever the level.
HANDOFF_REVISIONS := A B
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_FILES := gemv_engine.gds gemv_engine.v gemv_slice.v gemv_engine.lef gemv_slice.lef \
	$(foreach corner,$(HANDOFF_CORNERS),gemv_engine_$(corner).lib) gemv_engine.spef gemv_slice.spef \
	$(foreach design,gemv_engine gemv_slice,$(foreach mode,$(HANDOFF_MODES),$(design).$(mode).sdc)) derate.sdc

handoff_name = revision_$(subst A,a,$(subst B,b,$(1)))
handoff_dir = $(BUILD)/handoff/$(call handoff_name,$(1))

# CONSTRAINTS FOR TIMING VIEWS
# As for the slice's views: no set_driving_cell, which would count the clock
# port's driver into every arc, no case analysis on scan_en and no setup
# exceptions on scan paths, so that the views keep the shift arcs. $(1) is the
# functional SDC, and derate.sdc is read from its folder.
define view_constraints
	@mkdir -p $(@D)
	awk '/\\$$/ { line = line substr($$0, 1, length($$0) - 1); next } \
	     { line = line $$0; if (line !~ /^[[:space:]]*(set_driving_cell|set_case_analysis .*scan_en)/ && \
	       line !~ /set_false_path -setup -to .*scan_/) print line; line = "" }' $(1) \
	  | sed 's|\[file dirname \[info script\]\]|$(CURDIR)/$(patsubst %/,%,$(dir $(1)))|g' > $@
endef

# RULES OF ONE REVISION
# $(1) revision, $(2) slice level, $(3) engine level, $(4) hand-off folder, $(5) work folder
define handoff_rules
$(4)/gemv_engine.gds: $(BUILD)/$(3)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# Netlists and parasitics come with each level's final database.
$(4)/gemv_slice.v: $(BUILD)/$(2)/6_final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(2)/6_final.v $$@

$(4)/gemv_engine.v: $(BUILD)/$(3)/6_final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(3)/6_final.v $$@

$(4)/gemv_slice.spef: $(BUILD)/$(2)/6_final.odb
	@mkdir -p $$(@D)
	sed 's/^\*DATE .*/*DATE ""/' $(BUILD)/$(2)/6_final.spef > $$@

$(4)/gemv_engine.spef: $(BUILD)/$(3)/6_final.odb
	@mkdir -p $$(@D)
	sed 's/^\*DATE .*/*DATE ""/' $(BUILD)/$(3)/6_final.spef > $$@

$(4)/gemv_slice.lef: $(BUILD)/$(2)/abstract/gemv_slice.lef
	@mkdir -p $$(@D)
	cp $$< $$@

# Constraints of each mode, beside the derates that they source from their own folder
$(4)/gemv_slice.%.sdc: $(dir $(SDC_gemv_slice))gemv_slice.%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(4)/gemv_engine.%.sdc: $(dir $(SDC_gemv_engine))gemv_engine.%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(4)/derate.sdc: $(dir $(SDC_gemv_engine))derate.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# Engine timing views, one corner a session, each on the slice's view of the
# same corner. The SS session also writes the engine's abstract.
$(5)/views.sdc: $(SDC_gemv_engine)
	$$(call view_constraints,$$<)

$(4)/gemv_engine_%.lib: private THREADS = $(HANDOFF_THREADS)
$(4)/gemv_engine_%.lib: $(BUILD)/$(3)/6_final.odb $(5)/views.sdc $(BUILD)/$(2)/abstract/gemv_slice.lef \
		$(BUILD)/$(2)/abstract/gemv_slice_SS.lib flow/lib/views/abstract.tcl $(FLOW_LIB)
	@mkdir -p $(5)/logs
	DESIGN=gemv_engine BUILD_DIR=$(CURDIR)/$(5) CORNER=$$* VIEW_DIR=$(CURDIR)/$(4) \
	VIEW_DATABASE=$(CURDIR)/$(BUILD)/$(3)/6_final.odb VIEW_SPEF=$(CURDIR)/$(BUILD)/$(3)/6_final.spef \
	VIEW_SDC=$(CURDIR)/$(5)/views.sdc MACROS="$(MACROS_gemv_engine)" \
	BLOCK_LEFS=$(CURDIR)/$(BUILD)/$(2)/abstract/gemv_slice.lef \
	BLOCK_LIBS=$(CURDIR)/$(BUILD)/$(2)/abstract/gemv_slice_SS.lib \
	$$(call run_layout,flow/lib/views/abstract.tcl,$(5)/logs/views_$$*.log)

$(4)/gemv_engine.lef: $(4)/gemv_engine_SS.lib

# Every file with its size and checksum
$(4)/MANIFEST.txt: $(addprefix $(4)/,$(HANDOFF_FILES))
	@{ echo "gemv_engine revision $(1), from $(BUILD)/$(2) and $(BUILD)/$(3), listed by make handoff"; \
	   printf '%-24s %12s  %s\n' file bytes sha256; \
	   for file in $(HANDOFF_FILES); do \
	     printf '%-24s %12s  %s\n' $$$$file $$$$(stat -c %s $(4)/$$$$file) $$$$(sha256sum < $(4)/$$$$file | cut -c1-64); \
	   done; } > $$@.part
	mv $$@.part $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_rules,$(revision),$(word 1,$(LEVELS_$(revision))),$(word 2,$(LEVELS_$(revision))),$(call handoff_dir,$(revision)),$(BUILD)/handoff/work/$(call handoff_name,$(revision)))))

# TARGETS
handoff: $(if $(filter $(HANDOFF_REVISIONS),$(REVISION)),$(call handoff_dir,$(REVISION))/MANIFEST.txt)
	@test -n "$(filter $(HANDOFF_REVISIONS),$(REVISION))" || { echo "handoff: REVISION is '$(REVISION)', not one of $(HANDOFF_REVISIONS)"; exit 1; }
	@cat $<

.DEFAULT_GOAL := $(handoff_default_goal)
