# hand-off set of the lane and the assembled top
# the runs that the set comes from, as the run records name them; a layout of main that no run record names yet
# is written as unrecorded
HANDOFF_LANE_RUN ?= unrecorded
HANDOFF_TOP_RUN ?= unrecorded

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff-work
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_LEVELS := $(LANE) $(TOP)
HANDOFF_TOLERANCE_PS := 0.5
HANDOFF_NUMBERS := $(HANDOFF_WORK)/numbers

.PHONY: handoff handoff-set handoff-constraints handoff-timing handoff-altered handoff-numbers

handoff: finish-lane views-lane finish-top views-top
	@$(MAKE) --no-print-directory flat-timing budget-table
	@$(MAKE) --no-print-directory handoff-set

# each level's build, views, committed constraints and the lane views that its timing reads
handoff_build_$(LANE) := $(LANE_BUILD)
handoff_build_$(TOP) := $(TOP_BUILD)
handoff_views_$(LANE) := $(LANE_VIEWS)
handoff_views_$(TOP) := $(TOP_VIEWS)
handoff_sdc_$(LANE) := $(LANE_SDC)
handoff_sdc_$(TOP) := $(TOP_SDC)
handoff_env_$(LANE) = FLOW_DIR=$(LANE_FLOW) BUILD_DIR=$(LANE_BUILD) THREADS=$(THREADS)
handoff_env_$(TOP) = FLOW_DIR=$(TOP_FLOW) BUILD_DIR=$(TOP_BUILD) THREADS=$(THREADS) LANE_VIEW_DIR=$(TOP_LANE_VIEWS)
handoff_inputs_$(TOP) = $(TOP_LANE_FILES)

# a layout tool session of the constraints script
# $(1) label, $(2) level, $(3) environment, $(4) log
define handoff_session
	@mkdir -p $(dir $(4))
	@$(handoff_env_$(2)) $(3) $(PNR_RUN) scripts/handoff_constraints.tcl > $(4) 2>&1 || \
	  { tail -n 20 $(4); echo "handoff: $(1) failed, log in $(4)"; exit 1; }
	@echo "handoff: $(1)"
endef

# a file older than the final database it was made from belongs to another build
# $(1) database, $(2) files
define handoff_age
	@for file in $(2); do \
	  test ! $$file -ot $(1) || { echo "handoff: $$file is older than $(1)"; exit 1; }; \
	done
endef

# each level alone, one mode and one corner a session, first with the committed constraints, which also gives
# the stand-alone file, then with that file alone
# $(1) level, $(2) mode, $(3) corner
define handoff_corner
$(HANDOFF_WORK)/timing/$(1)/$(2)_$(3)/committed.txt $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).sdc \
  $(HANDOFF_NUMBERS)/$(1)_$(2)_$(3).sdc &: \
  $(handoff_build_$(1))/final.odb $(handoff_sdc_$(1)) $(handoff_inputs_$(1)) $(handoff_views_$(1))/$(1)_$(3).spef \
  /opt/signoff/sdc.tcl scripts/handoff_constraints.tcl
	$$(call handoff_age,$(handoff_build_$(1))/final.odb,$(handoff_views_$(1))/$(1)_$(3).spef)
	$$(call handoff_session,$(1) $(2) $(3) with the committed constraints,$(1),HANDOFF_STEP=committed \
	  HANDOFF_MODE=$(2) HANDOFF_CORNER=$(call upper_corner,$(3)) HANDOFF_SDC=$(handoff_sdc_$(1)) \
	  HANDOFF_SPEF=$(handoff_views_$(1))/$(1)_$(3).spef HANDOFF_SDC_OUT=$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).sdc \
	  HANDOFF_NUMBERS_OUT=$(HANDOFF_NUMBERS)/$(1)_$(2)_$(3).sdc \
	  HANDOFF_OUT=$(HANDOFF_WORK)/timing/$(1)/$(2)_$(3)/committed.txt,$(HANDOFF_WORK)/timing/$(1)/$(2)_$(3)/committed.log)

$(HANDOFF_WORK)/timing/$(1)/$(2)_$(3)/standalone.txt: $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).sdc \
  $(handoff_build_$(1))/final.odb $(handoff_inputs_$(1)) $(handoff_views_$(1))/$(1)_$(3).spef \
  scripts/handoff_constraints.tcl
	$$(call handoff_session,$(1) $(2) $(3) with the stand-alone constraints,$(1),HANDOFF_STEP=standalone \
	  HANDOFF_CORNER=$(call upper_corner,$(3)) HANDOFF_SDC=$$< HANDOFF_SPEF=$(handoff_views_$(1))/$(1)_$(3).spef \
	  HANDOFF_OUT=$$@,$$(basename $$@).log)

$(HANDOFF_NUMBERS)/timing/$(1)/$(2)_$(3)/standalone.txt: $(HANDOFF_WORK)/timing/$(1)/$(2)_$(3)/committed.txt
	@mkdir -p $$(@D)
	@cp $(HANDOFF_WORK)/timing/$(1)/$(2)_$(3)/committed.txt* $$(@D)/
	$$(call handoff_session,$(1) $(2) $(3) with the budgets as plain numbers,$(1),HANDOFF_STEP=standalone \
	  HANDOFF_CORNER=$(call upper_corner,$(3)) HANDOFF_SDC=$(HANDOFF_NUMBERS)/$(1)_$(2)_$(3).sdc \
	  HANDOFF_SPEF=$(handoff_views_$(1))/$(1)_$(3).spef HANDOFF_OUT=$$@,$$(basename $$@).log)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_corner,$(level),$(mode),$(corner))))))

HANDOFF_SESSIONS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/timing/$(level)/$(mode)_$(corner))))
HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sdc/$(level)_$(mode)_$(corner).sdc)))

HANDOFF_TIMING := $(foreach session,$(HANDOFF_SESSIONS),$(session)/committed.txt $(session)/standalone.txt)
handoff_compare = $(PYTHON_EXE) scripts/handoff_compare.py --tolerance $(HANDOFF_TOLERANCE_PS) \
  --report $(HANDOFF_WORK)/timing_comparison.txt $(HANDOFF_SESSIONS)

handoff-constraints: $(HANDOFF_SDCS)

# the top's GDS must hold the lane's own layout in every place, and is merged again where it doesn't
$(HANDOFF_WORK)/gds/$(TOP).gds: $(TOP_BUILD)/final.gds $(LANE_BUILD)/final.gds scripts/handoff_gds.py
	@mkdir -p $(@D)
	@$(PYTHON_EXE) scripts/handoff_gds.py --top-gds $(TOP_BUILD)/final.gds --block-gds $(LANE_BUILD)/final.gds \
	  --top $(TOP) --block $(LANE) --places $(words $(LEVELS_LANES)) --out $@ --report $(@D)/check.txt

# files of the set, each as NAME=SOURCE
# $(1) level
handoff_views = $(1)/$(1).lef=$(handoff_views_$(1))/$(1).lef $(1)/$(1).v=$(handoff_views_$(1))/$(1).v \
  $(foreach corner,ss tt ff,$(1)/$(1)_$(corner).lib=$(handoff_views_$(1))/$(1)_$(corner).lib \
    $(1)/$(1)_$(corner).spef=$(handoff_views_$(1))/$(1)_$(corner).spef)
handoff_constraints = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(1)/$(1)_$(mode)_$(corner).sdc=$(HANDOFF_WORK)/sdc/$(1)_$(mode)_$(corner).sdc))
HANDOFF_FILES = $(LANE)/$(LANE).gds=$(LANE_BUILD)/final.gds $(call handoff_views,$(LANE)) \
  $(call handoff_constraints,$(LANE)) $(TOP)/$(TOP).gds=$(HANDOFF_WORK)/gds/$(TOP).gds $(call handoff_views,$(TOP)) \
  $(call handoff_constraints,$(TOP)) levels/budget_table.rst=$(LEVELS_BUILD)/budget_table.rst \
  levels/flat_timing.txt=$(LEVELS_BUILD)/flat_timing.txt timing_comparison.txt=$(HANDOFF_WORK)/timing_comparison.txt \
  gds_check.txt=$(HANDOFF_WORK)/gds/check.txt

handoff_sources = $(foreach file,$(1),$(lastword $(subst =, ,$(file))))

# the set is written afresh, and only where the comparison and flat timing pass and neither a view nor the levels'
# reports are older than the final database they come from, nor the top older than the lane
handoff-set: $(HANDOFF_TIMING) $(HANDOFF_WORK)/gds/$(TOP).gds
	@rm -rf $(HANDOFF)
	@$(handoff_compare)
	@tail -n 1 $(LEVELS_BUILD)/flat_timing.txt | grep -q '^flat timing: PASS' || \
	  { echo "handoff: $(LEVELS_BUILD)/flat_timing.txt does not end in a pass"; exit 1; }
	$(call handoff_age,$(LANE_BUILD)/final.odb,$(call handoff_sources,$(call handoff_views,$(LANE))) $(TOP_BUILD)/final.odb)
	$(call handoff_age,$(TOP_BUILD)/final.odb,$(call handoff_sources,$(call handoff_views,$(TOP))) \
	  $(LEVELS_BUILD)/budget_table.rst $(LEVELS_BUILD)/flat_timing.txt)
	@$(PYTHON_EXE) scripts/handoff_manifest.py --out $(HANDOFF) --lane-run $(HANDOFF_LANE_RUN) \
	  --top-run $(HANDOFF_TOP_RUN) $(HANDOFF_FILES)

# each level alone at each corner and in each mode, with the committed and the stand-alone constraints
handoff-timing: $(HANDOFF_TIMING)
	@$(handoff_compare)

# the comparison must catch one delay changed by 5 ps in a copy of the lane's mission-mode file
HANDOFF_ALTERED := $(HANDOFF_WORK)/altered/$(LANE)/func_ss

handoff-altered: $(HANDOFF_WORK)/timing/$(LANE)/func_ss/committed.txt
	@mkdir -p $(HANDOFF_ALTERED)
	@awk '!done && $$1 == "set_output_delay" && / -max / { $$2 = sprintf("%.4f", $$2 + 5); done = 1 } { print }' \
	  $(HANDOFF_WORK)/sdc/$(LANE)_func_ss.sdc > $(HANDOFF_ALTERED)/$(LANE)_func_ss.sdc
	@diff $(HANDOFF_WORK)/sdc/$(LANE)_func_ss.sdc $(HANDOFF_ALTERED)/$(LANE)_func_ss.sdc | cut -c 1-160 || true
	@cp $(HANDOFF_WORK)/timing/$(LANE)/func_ss/committed.txt* $(HANDOFF_ALTERED)/
	$(call handoff_session,$(LANE) func ss with the altered constraints,$(LANE),HANDOFF_STEP=standalone \
	  HANDOFF_CORNER=SS HANDOFF_SDC=$(HANDOFF_ALTERED)/$(LANE)_func_ss.sdc HANDOFF_SPEF=$(LANE_VIEWS)/$(LANE)_ss.spef \
	  HANDOFF_OUT=$(HANDOFF_ALTERED)/standalone.txt,$(HANDOFF_ALTERED)/standalone.log)
	@if $(PYTHON_EXE) scripts/handoff_compare.py --tolerance $(HANDOFF_TOLERANCE_PS) \
	  --report $(HANDOFF_WORK)/altered/comparison.txt $(HANDOFF_ALTERED); then \
	  echo "handoff: the comparison passed a changed delay"; exit 1; \
	else echo "handoff: the comparison failed on the changed delay, as it must"; fi

# the same comparison with the budgets as plain numbers, which lose the credit for the clock path that a port's
# register shares with the reference register, so this one is expected to fail
HANDOFF_NUMBER_SESSIONS := $(subst $(HANDOFF_WORK)/timing,$(HANDOFF_NUMBERS)/timing,$(HANDOFF_SESSIONS))

handoff-numbers: $(addsuffix /standalone.txt,$(HANDOFF_NUMBER_SESSIONS))
	@$(PYTHON_EXE) scripts/handoff_compare.py --tolerance $(HANDOFF_TOLERANCE_PS) \
	  --report $(HANDOFF_NUMBERS)/comparison.txt $(HANDOFF_NUMBER_SESSIONS)
