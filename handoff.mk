# hand-off set of the lane and the assembled top, at both speed grades
# the runs that the set comes from, as the run records name them; a layout of main that no run record names yet
# is written as unrecorded
HANDOFF_LANE_RUN ?= unrecorded
HANDOFF_TOP_RUN ?= unrecorded

HANDOFF ?= $(BUILD_ROOT)/handoff
HANDOFF_WORK ?= $(BUILD_ROOT)/handoff-work
HANDOFF_GRADES := 1000 1200
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_LEVELS := $(LANE) $(TOP)
HANDOFF_TOLERANCE_PS := 0.5
HANDOFF_NUMBERS := $(HANDOFF_WORK)/numbers

.PHONY: handoff handoff-set handoff-constraints handoff-timing handoff-altered handoff-numbers

# each grade's environment, core period and levels folder
handoff_grade_vars = $(or $(GRADE_VARS_$(1)),$(error no GRADE_VARS_$(1) for the hand-off grade $(1)))
handoff_period = $(patsubst CORE_PERIOD_PS=%,%,$(filter CORE_PERIOD_PS=%,$(call handoff_grade_vars,$(1))))
handoff_levels = $(BUILD_ROOT)/levels$(if $(filter 1200,$(1)),-1200)

# the levels folders are named here as levels.mk names them, and a change there must be made here too
ifneq ($(call handoff_levels,$(LEVELS_GRADE)),$(LEVELS_BUILD))
$(error the hand-off reads the levels reports of grade $(LEVELS_GRADE) from $(call handoff_levels,$(LEVELS_GRADE)), \
  but levels.mk writes them to $(LEVELS_BUILD))
endif

# flat timing and the budget table at every grade, all of them run before any failure stops the set
handoff: finish-lane views-lane finish-top views-top
	@failed=0; \
	  for grade in $(HANDOFF_GRADES); do \
	    echo "handoff: levels at grade $$grade"; \
	    $(MAKE) --no-print-directory -k LEVELS_GRADE=$$grade flat-timing budget-table || failed=1; \
	  done; \
	  exit $$failed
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

# a grade's settings as a file, rewritten only when they change, so that its sessions follow them
$(HANDOFF_WORK)/grade_%.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(call handoff_grade_vars,$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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

# each level alone at one grade, one mode and one corner a session, first with the committed constraints, which
# also gives the stand-alone file, then with that file alone, both in the grade's environment
# $(1) grade, $(2) level, $(3) mode, $(4) corner
define handoff_corner
$(HANDOFF_WORK)/timing/$(1)/$(2)/$(3)_$(4)/committed.txt $(HANDOFF_WORK)/sdc/$(2)_$(1)_$(3)_$(4).sdc \
  $(HANDOFF_NUMBERS)/$(2)_$(1)_$(3)_$(4).sdc &: \
  $(handoff_build_$(2))/final.odb $(handoff_sdc_$(2)) $(handoff_inputs_$(2)) $(handoff_views_$(2))/$(2)_$(4).spef \
  $(HANDOFF_WORK)/grade_$(1).txt /opt/signoff/sdc.tcl scripts/handoff_constraints.tcl
	$$(call handoff_age,$(handoff_build_$(2))/final.odb,$(handoff_views_$(2))/$(2)_$(4).spef)
	$$(call handoff_session,$(2) $(3) $(4) at $(1) with the committed constraints,$(2),$(call handoff_grade_vars,$(1)) \
	  HANDOFF_STEP=committed HANDOFF_MODE=$(3) HANDOFF_CORE_PERIOD=$(call handoff_period,$(1)) \
	  HANDOFF_CORNER=$(call upper_corner,$(4)) HANDOFF_SDC=$(handoff_sdc_$(2)) \
	  HANDOFF_SPEF=$(handoff_views_$(2))/$(2)_$(4).spef HANDOFF_SDC_OUT=$(HANDOFF_WORK)/sdc/$(2)_$(1)_$(3)_$(4).sdc \
	  HANDOFF_NUMBERS_OUT=$(HANDOFF_NUMBERS)/$(2)_$(1)_$(3)_$(4).sdc \
	  HANDOFF_OUT=$(HANDOFF_WORK)/timing/$(1)/$(2)/$(3)_$(4)/committed.txt,$(HANDOFF_WORK)/timing/$(1)/$(2)/$(3)_$(4)/committed.log)

$(HANDOFF_WORK)/timing/$(1)/$(2)/$(3)_$(4)/standalone.txt: $(HANDOFF_WORK)/sdc/$(2)_$(1)_$(3)_$(4).sdc \
  $(handoff_build_$(2))/final.odb $(handoff_inputs_$(2)) $(handoff_views_$(2))/$(2)_$(4).spef \
  scripts/handoff_constraints.tcl
	$$(call handoff_session,$(2) $(3) $(4) at $(1) with the stand-alone constraints,$(2),$(call handoff_grade_vars,$(1)) \
	  HANDOFF_STEP=standalone HANDOFF_CORNER=$(call upper_corner,$(4)) HANDOFF_SDC=$$< \
	  HANDOFF_SPEF=$(handoff_views_$(2))/$(2)_$(4).spef HANDOFF_OUT=$$@,$$(basename $$@).log)

$(HANDOFF_NUMBERS)/timing/$(1)/$(2)/$(3)_$(4)/standalone.txt: $(HANDOFF_WORK)/timing/$(1)/$(2)/$(3)_$(4)/committed.txt
	@mkdir -p $$(@D)
	@cp $(HANDOFF_WORK)/timing/$(1)/$(2)/$(3)_$(4)/committed.txt* $$(@D)/
	$$(call handoff_session,$(2) $(3) $(4) at $(1) with the budgets as plain numbers,$(2),$(call handoff_grade_vars,$(1)) \
	  HANDOFF_STEP=standalone HANDOFF_CORNER=$(call upper_corner,$(4)) \
	  HANDOFF_SDC=$(HANDOFF_NUMBERS)/$(2)_$(1)_$(3)_$(4).sdc HANDOFF_SPEF=$(handoff_views_$(2))/$(2)_$(4).spef \
	  HANDOFF_OUT=$$@,$$(basename $$@).log)
endef

$(foreach grade,$(HANDOFF_GRADES),$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(grade),$(level),$(mode),$(corner)))))))

HANDOFF_SESSIONS := $(foreach grade,$(HANDOFF_GRADES),$(foreach level,$(HANDOFF_LEVELS),\
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_WORK)/timing/$(grade)/$(level)/$(mode)_$(corner)))))
HANDOFF_SDCS := $(foreach grade,$(HANDOFF_GRADES),$(foreach level,$(HANDOFF_LEVELS),\
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_WORK)/sdc/$(level)_$(grade)_$(mode)_$(corner).sdc))))

HANDOFF_TIMING := $(foreach session,$(HANDOFF_SESSIONS),$(session)/committed.txt $(session)/standalone.txt)
handoff_compare = $(PYTHON_EXE) scripts/handoff_compare.py --tolerance $(HANDOFF_TOLERANCE_PS) \
  --report $(HANDOFF_WORK)/timing_comparison.txt $(HANDOFF_SESSIONS)

handoff-constraints: $(HANDOFF_SDCS)

# the top's GDS must hold the lane's own layout in every place, and is merged again where it doesn't
$(HANDOFF_WORK)/gds/$(TOP).gds: $(TOP_BUILD)/final.gds $(LANE_BUILD)/final.gds scripts/handoff_gds.py
	@mkdir -p $(@D)
	@$(PYTHON_EXE) scripts/handoff_gds.py --top-gds $(TOP_BUILD)/final.gds --block-gds $(LANE_BUILD)/final.gds \
	  --top $(TOP) --block $(LANE) --places $(words $(LEVELS_LANES)) --out $@ --report $(@D)/check.txt

# files of the set, each as GRADE:NAME=SOURCE, where the grade is both for a file that serves either
# $(1) level
handoff_views = $(foreach file,$(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef),\
  both:$(1)/$(file)=$(handoff_views_$(1))/$(file))
handoff_constraints = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(grade):$(1)/$(1)_$(grade)_$(mode)_$(corner).sdc=$(HANDOFF_WORK)/sdc/$(1)_$(grade)_$(mode)_$(corner).sdc)))
handoff_reports = $(foreach grade,$(HANDOFF_GRADES),\
  $(grade):levels/budget_table_$(grade).rst=$(call handoff_levels,$(grade))/budget_table.rst \
  $(grade):levels/flat_timing_$(grade).txt=$(call handoff_levels,$(grade))/flat_timing.txt)
HANDOFF_FILES = both:$(LANE)/$(LANE).gds=$(LANE_BUILD)/final.gds $(call handoff_views,$(LANE)) \
  $(call handoff_constraints,$(LANE)) both:$(TOP)/$(TOP).gds=$(HANDOFF_WORK)/gds/$(TOP).gds \
  $(call handoff_views,$(TOP)) $(call handoff_constraints,$(TOP)) $(handoff_reports) \
  both:timing_comparison.txt=$(HANDOFF_WORK)/timing_comparison.txt both:gds_check.txt=$(HANDOFF_WORK)/gds/check.txt

handoff_sources = $(foreach file,$(1),$(lastword $(subst =, ,$(file))))

# the set is written afresh, and only where the comparison passes and flat timing passes at every grade, each
# grade's reports are its own, and neither a view nor the levels' reports are older than the final database they
# come from, nor the top older than the lane
handoff-set: $(HANDOFF_TIMING) $(HANDOFF_WORK)/gds/$(TOP).gds
	@rm -rf $(HANDOFF)
	@$(handoff_compare)
	@failed=0; \
	  $(foreach grade,$(HANDOFF_GRADES),\
	    tail -n 1 $(call handoff_levels,$(grade))/flat_timing.txt | grep -q '^flat timing: PASS' || \
	      { echo "handoff: $(call handoff_levels,$(grade))/flat_timing.txt does not end in a pass"; failed=1; }; \
	    grep -q 'with core_clk at $(call handoff_period,$(grade)) ps,' $(call handoff_levels,$(grade))/budget_table.rst || \
	      { echo "handoff: $(call handoff_levels,$(grade))/budget_table.rst is not of grade $(grade)"; failed=1; };) \
	  exit $$failed
	$(call handoff_age,$(LANE_BUILD)/final.odb,$(call handoff_sources,$(call handoff_views,$(LANE))) $(TOP_BUILD)/final.odb)
	$(call handoff_age,$(TOP_BUILD)/final.odb,$(call handoff_sources,$(call handoff_views,$(TOP)) $(handoff_reports)))
	@$(PYTHON_EXE) scripts/handoff_manifest.py --out $(HANDOFF) --lane-run $(HANDOFF_LANE_RUN) \
	  --top-run $(HANDOFF_TOP_RUN) $(foreach grade,$(HANDOFF_GRADES),--grade "$(grade) $(call handoff_grade_vars,$(grade))") \
	  $(HANDOFF_FILES)

# each level alone at each grade, corner and mode, with the committed and the stand-alone constraints
handoff-timing: $(HANDOFF_TIMING)
	@$(handoff_compare)

# the comparison must catch one delay changed by 5 ps in a copy of the lane's mission-mode file at each grade
# the comparison also exits with an error where a session's files are missing, so the changed delay is looked
# for in its report
HANDOFF_ALTERED := $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_WORK)/altered/$(grade)/$(LANE)/func_ss)

$(HANDOFF_WORK)/altered/%/$(LANE)/func_ss/standalone.txt: $(HANDOFF_WORK)/timing/%/$(LANE)/func_ss/committed.txt
	@mkdir -p $(@D)
	@awk '!done && $$1 == "set_output_delay" && / -max / { $$2 = sprintf("%.4f", $$2 + 5); done = 1 } { print }' \
	  $(HANDOFF_WORK)/sdc/$(LANE)_$*_func_ss.sdc > $(@D)/$(LANE)_$*_func_ss.sdc
	@! cmp -s $(HANDOFF_WORK)/sdc/$(LANE)_$*_func_ss.sdc $(@D)/$(LANE)_$*_func_ss.sdc || \
	  { echo "handoff: no maximum output delay to raise in $(HANDOFF_WORK)/sdc/$(LANE)_$*_func_ss.sdc"; exit 1; }
	@diff $(HANDOFF_WORK)/sdc/$(LANE)_$*_func_ss.sdc $(@D)/$(LANE)_$*_func_ss.sdc | cut -c 1-160 || true
	@cp $(HANDOFF_WORK)/timing/$*/$(LANE)/func_ss/committed.txt* $(@D)/
	$(call handoff_session,$(LANE) func ss at $* with the altered constraints,$(LANE),$(call handoff_grade_vars,$*) \
	  HANDOFF_STEP=standalone HANDOFF_CORNER=SS HANDOFF_SDC=$(@D)/$(LANE)_$*_func_ss.sdc \
	  HANDOFF_SPEF=$(LANE_VIEWS)/$(LANE)_ss.spef HANDOFF_OUT=$@,$(@D)/standalone.log)

handoff-altered: $(addsuffix /standalone.txt,$(HANDOFF_ALTERED))
	@$(foreach grade,$(HANDOFF_GRADES),\
	  rm -f $(HANDOFF_WORK)/altered/comparison_$(grade).txt; \
	  if $(PYTHON_EXE) scripts/handoff_compare.py --tolerance $(HANDOFF_TOLERANCE_PS) \
	    --report $(HANDOFF_WORK)/altered/comparison_$(grade).txt $(HANDOFF_WORK)/altered/$(grade)/$(LANE)/func_ss; then \
	    echo "handoff: the comparison passed a changed delay at $(grade)"; exit 1; \
	  elif ! grep -q '^$(grade) $(LANE) func SS: .* (setup) differs by' $(HANDOFF_WORK)/altered/comparison_$(grade).txt; then \
	    echo "handoff: the comparison at $(grade) failed without finding the changed delay"; exit 1; \
	  else echo "handoff: the comparison failed on the changed delay at $(grade), as it must"; fi;)

# the same comparison with the budgets as plain numbers, which lose the credit for the clock path that a port's
# register shares with the reference register, so this one is expected to fail
HANDOFF_NUMBER_SESSIONS := $(subst $(HANDOFF_WORK)/timing,$(HANDOFF_NUMBERS)/timing,$(HANDOFF_SESSIONS))

handoff-numbers: $(addsuffix /standalone.txt,$(HANDOFF_NUMBER_SESSIONS))
	@$(PYTHON_EXE) scripts/handoff_compare.py --tolerance $(HANDOFF_TOLERANCE_PS) \
	  --report $(HANDOFF_NUMBERS)/comparison.txt $(HANDOFF_NUMBER_SESSIONS)
