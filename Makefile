SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
PYTHON_EXE ?= python3
include tools/tools.mk

# speed grade
# one layout serves both grades: the default GRADE=both builds it on the constraints that contain both, the
# 1,200 MHz period and port delays with the lane's IQ outputs on their 1.0 GHz time inside the lane;
# GRADE=1000 or 1200 builds with one grade's own constraints, and BUILD_ROOT keeps such a build apart
GRADE ?= both
GRADE_VARS_1000 := CORE_PERIOD_PS=1000 MAC_DELAY_PS=400 IQ_DELAY_PS=500 CAP_DELAY_PS=550
GRADE_VARS_1200 := CORE_PERIOD_PS=833 MAC_DELAY_PS=333 IQ_DELAY_PS=417 CAP_DELAY_PS=458
GRADE_VARS_both := $(GRADE_VARS_1200) LANE_BUDGETS=both
GRADE_ENV = $(or $(GRADE_VARS_$(GRADE)),$(error GRADE must be both, 1000 or 1200, not $(GRADE)))
BUILD_ROOT ?= build

# a build folder holds the layouts of one grade, since the stages rerun when their files change and not their
# variables
GRADE_FILE := $(BUILD_ROOT)/grade
$(GRADE_FILE): FORCE
	@mkdir -p $(@D)
	@if [ -f $@ ] && [ "$$(cat $@)" != "$(GRADE)" ]; then \
	  echo "$(BUILD_ROOT) holds layouts of GRADE=$$(cat $@), not $(GRADE): give another BUILD_ROOT"; exit 1; fi
	@test -f $@ || echo "$(GRADE)" > $@

LANE := fhl_lane
LANE_BUILD := $(BUILD_ROOT)/$(LANE)
LANE_REPORTS := $(LANE_BUILD)/reports
LANE_FLOW := flow/$(LANE)
LANE_SDC := constraints/$(LANE).sdc
LANE_RTL ?= $(sort $(wildcard rtl/*.v))
LANE_ENV = FLOW_DIR=$(LANE_FLOW) BUILD_DIR=$(LANE_BUILD) REPORT_DIR=$(LANE_REPORTS) SDC_FILE=$(LANE_SDC) THREADS=$(THREADS) \
  $(GRADE_ENV)

.PHONY: synth-lane floorplan-lane place-lane cts-lane route-lane eco-lane finish-lane views-lane check-floorplan-lane image-lane FORCE

synth-lane: $(LANE_BUILD)/synth.v
floorplan-lane: $(LANE_BUILD)/pdn.odb
place-lane: $(LANE_BUILD)/place.odb
cts-lane: $(LANE_BUILD)/cts.odb
route-lane: $(LANE_BUILD)/route.odb
eco-lane: $(LANE_BUILD)/eco.odb
finish-lane: $(LANE_BUILD)/final.gds $(LANE_REPORTS)/final.png

LANE_VIEWS := $(LANE_BUILD)/views
LANE_LIBS := $(foreach corner,ss tt ff,$(LANE_VIEWS)/$(LANE)_$(corner).lib)
views-lane: $(LANE_VIEWS)/$(LANE).lef $(LANE_LIBS)

# content sums
# a sum file is rewritten only when the contents of its inputs change, so a stage reruns for a real change alone
define content_sum
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# stage runs
# $(1) tool command, $(2) script, $(3) log
# the tools leave a file that comes out unchanged untouched, so the target is touched to mark the run
define run_stage
	@mkdir -p $(LANE_REPORTS)
	@echo "$(LANE): $(basename $(notdir $(3)))"
	@$(LANE_ENV) RTL_FILES="$(LANE_RTL)" SYNTH_NETLIST=$(LANE_BUILD)/synth.v $(1) $(2) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }
	@touch $@
endef

# synthesis
$(LANE_BUILD)/synth.sum: FORCE | $(GRADE_FILE)
	$(call content_sum,$(LANE_RTL) $(LANE_SDC) $(LANE_FLOW)/setup.tcl tools/synth.tcl)

$(LANE_BUILD)/synth.v: $(LANE_BUILD)/synth.sum
	$(call run_stage,$(SYNTH_RUN),,$(LANE_REPORTS)/synth.log)
	@cat $(LANE_REPORTS)/synth_results.txt

# floorplan with scan flops, then the power grid
$(LANE_BUILD)/floorplan.sum: $(LANE_BUILD)/synth.v FORCE
	$(call content_sum,$< $(LANE_SDC) $(addprefix $(LANE_FLOW)/,setup.tcl floorplan.tcl scan.tcl))

$(LANE_BUILD)/floorplan.odb: $(LANE_BUILD)/floorplan.sum
	$(call run_stage,$(PNR_RUN),$(LANE_FLOW)/floorplan.tcl,$(LANE_REPORTS)/floorplan.log)

$(LANE_BUILD)/pdn.sum: $(LANE_BUILD)/floorplan.odb FORCE
	$(call content_sum,$< $(LANE_SDC) $(addprefix $(LANE_FLOW)/,setup.tcl pdn.tcl))

$(LANE_BUILD)/pdn.odb: $(LANE_BUILD)/pdn.sum
	$(call run_stage,$(PNR_RUN),$(LANE_FLOW)/pdn.tcl,$(LANE_REPORTS)/pdn.log)

# placement, scan stitching and the placement reports
$(LANE_BUILD)/place.sum: $(LANE_BUILD)/pdn.odb FORCE
	$(call content_sum,$< $(LANE_SDC) $(addprefix $(LANE_FLOW)/,setup.tcl scan.tcl place.tcl))

$(LANE_BUILD)/place.odb: $(LANE_BUILD)/place.sum
	$(call run_stage,$(PNR_RUN),$(LANE_FLOW)/place.tcl,$(LANE_REPORTS)/place.log)
	@sed -n '/Final congestion report/,/^Total/p' $(LANE_REPORTS)/place.log > $(LANE_REPORTS)/place_congestion.txt
	@cat $(LANE_REPORTS)/place_area.txt $(LANE_REPORTS)/place_timing.txt $(LANE_REPORTS)/place_congestion.txt

# clock tree, SRAM clock pins and timing repair in both modes
$(LANE_BUILD)/cts.sum: $(LANE_BUILD)/place.odb FORCE
	$(call content_sum,$< $(LANE_SDC) $(addprefix $(LANE_FLOW)/,setup.tcl clock.tcl report.tcl scan.tcl cts.tcl))

$(LANE_BUILD)/cts.odb: $(LANE_BUILD)/cts.sum
	$(call run_stage,$(PNR_RUN),$(LANE_FLOW)/cts.tcl,$(LANE_REPORTS)/cts.log)
	@cat $(LANE_REPORTS)/cts_timing.txt $(LANE_REPORTS)/cts_macro_hold.txt

# global and detailed routing
$(LANE_BUILD)/route.sum: $(LANE_BUILD)/cts.odb FORCE
	$(call content_sum,$< $(LANE_SDC) $(addprefix $(LANE_FLOW)/,setup.tcl clock.tcl report.tcl route.tcl))

$(LANE_BUILD)/route.odb: $(LANE_BUILD)/route.sum
	$(call run_stage,$(PNR_RUN),$(LANE_FLOW)/route.tcl,$(LANE_REPORTS)/route.log)
	@sed -n '/Final congestion report/,/^Total/p' $(LANE_REPORTS)/route.log | head -n 11 > $(LANE_REPORTS)/route_congestion.txt
	@grep '$(LANE_ROUTE_MESSAGES)' $(LANE_REPORTS)/route.log >> $(LANE_REPORTS)/route_congestion.txt || true
	@cat $(LANE_REPORTS)/route_congestion.txt $(LANE_REPORTS)/route_macro_row.txt $(LANE_REPORTS)/global_route_timing.txt

# global route and its repair alone, for trials judged before detailed routing
.PHONY: groute-lane
groute-lane: $(LANE_BUILD)/global_route.odb

$(LANE_BUILD)/global_route.odb: $(LANE_BUILD)/route.sum
	$(call run_stage,ROUTE_STOP=global_route $(PNR_RUN),$(LANE_FLOW)/route.tcl,$(LANE_REPORTS)/global_route.log)
	@cat $(LANE_REPORTS)/global_route_timing.txt

# ECO on the routed lane: repair on extracted parasitics, then fill
$(LANE_BUILD)/eco.sum: $(LANE_BUILD)/route.odb FORCE
	$(call content_sum,$< $(LANE_SDC) $(addprefix $(LANE_FLOW)/,setup.tcl clock.tcl report.tcl eco.tcl))

$(LANE_BUILD)/eco.odb: $(LANE_BUILD)/eco.sum
	$(call run_stage,$(PNR_RUN),$(LANE_FLOW)/eco.tcl,$(LANE_REPORTS)/eco.log)
	@cat $(LANE_REPORTS)/eco_timing.txt

# final checks and the GDS
$(LANE_BUILD)/final.sum: $(LANE_BUILD)/eco.odb FORCE
	$(call content_sum,$< $(addprefix $(LANE_FLOW)/,setup.tcl finish.tcl gds.py))

$(LANE_BUILD)/final.gds: $(LANE_BUILD)/final.sum
	$(call run_stage,PYTHON_EXE=$(PYTHON_EXE) $(PNR_RUN),$(LANE_FLOW)/finish.tcl,$(LANE_REPORTS)/finish.log)
	@cat $(LANE_REPORTS)/final_checks.txt $(LANE_REPORTS)/final_gds.txt

$(LANE_REPORTS)/final.png: $(LANE_BUILD)/final.gds $(LANE_FLOW)/image.tcl
	$(call run_stage,IMAGE_DEF=$(LANE_BUILD)/final.def IMAGE_FILE=$@ $(VIEWER_RUN),$(LANE_FLOW)/image.tcl,$(LANE_REPORTS)/final_image.log)

# hand-off views, one session for each corner
upper_corner = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

$(LANE_VIEWS)/$(LANE).lef: $(LANE_BUILD)/final.gds $(LANE_SDC) $(addprefix $(LANE_FLOW)/,setup.tcl views.tcl)
	$(call run_stage,VIEW_DIR=$(LANE_VIEWS) $(PNR_RUN),$(LANE_FLOW)/views.tcl,$(LANE_REPORTS)/views.log)

$(LANE_VIEWS)/$(LANE)_%.lib: $(LANE_BUILD)/final.gds $(LANE_SDC) $(addprefix $(LANE_FLOW)/,setup.tcl views.tcl)
	$(call run_stage,VIEW_DIR=$(LANE_VIEWS) VIEW_CORNER=$(call upper_corner,$*) $(PNR_RUN),$(LANE_FLOW)/views.tcl,$(LANE_REPORTS)/views_$*.log)

# the mean clock arrival at the lane's registers comes from the session of its view
$(LANE_VIEWS)/$(LANE)_%_clock.txt: $(LANE_VIEWS)/$(LANE)_%.lib
	@test -s $@ || { echo "$(LANE): $@ was not written with its view"; exit 1; }

# checks and pictures of the placed lane
check-floorplan-lane: $(LANE_BUILD)/place.odb
	@$(LANE_ENV) CHECK_DEF=$(LANE_BUILD)/place.def $(VIEWER_RUN) scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO\|^read '

image-lane: $(LANE_REPORTS)/place.png

$(LANE_REPORTS)/place.png: $(LANE_BUILD)/place.odb $(LANE_FLOW)/image.tcl
	$(call run_stage,IMAGE_DEF=$(LANE_BUILD)/place.def IMAGE_FILE=$@ $(VIEWER_RUN),$(LANE_FLOW)/image.tcl,$(LANE_REPORTS)/image.log)

# top level
TOP := fhl_top
TOP_BUILD := $(BUILD_ROOT)/$(TOP)
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_FLOW := flow/$(TOP)
TOP_SDC := constraints/$(TOP).sdc
TOP_RTL ?= $(sort $(wildcard rtl/*.v))

# lane views
# the lane's own LEF and Liberty from its routed run, which a top build makes first if they are missing;
# TOP_LANE_VIEWS=$(LANE_ABSTRACT) starts the top early on an abstract of the placed lane instead
LANE_ABSTRACT := $(TOP_BUILD)/lane_abstract
TOP_LANE_VIEWS ?= $(LANE_VIEWS)
TOP_LANE_FILES = $(addprefix $(TOP_LANE_VIEWS)/$(LANE),.lef _ss.lib _tt.lib _ff.lib _ss_clock.txt _tt_clock.txt _ff_clock.txt)
TOP_ENV = FLOW_DIR=$(TOP_FLOW) BUILD_DIR=$(TOP_BUILD) REPORT_DIR=$(TOP_REPORTS) SDC_FILE=$(TOP_SDC) THREADS=$(THREADS) \
  LANE_VIEW_DIR=$(TOP_LANE_VIEWS) LANE_FLOW_DIR=$(LANE_FLOW) $(GRADE_ENV)

.PHONY: lane-abstract synth-top floorplan-top place-top timing-top image-top

lane-abstract: $(addprefix $(LANE_ABSTRACT)/$(LANE),.lef _ss.lib _tt.lib _ff.lib)
synth-top: $(TOP_BUILD)/synth.v
floorplan-top: $(TOP_BUILD)/pdn.odb
place-top: $(TOP_BUILD)/place.odb
image-top: $(TOP_REPORTS)/place.png

# top stage runs, as run_stage with the top's settings
define top_stage
	@mkdir -p $(TOP_REPORTS)
	@echo "$(TOP): $(basename $(notdir $(3)))"
	@$(TOP_ENV) RTL_FILES="$(TOP_RTL)" SYNTH_NETLIST=$(TOP_BUILD)/synth.v $(1) $(2) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }
	@touch $@
endef

# abstract of the placed lane, one corner a session, the LEF with the slow view
# LANE_ABSTRACT_STAGE=global_route takes it from the lane's global route instead, with its clock tree
LANE_ABSTRACT_STAGE ?= place
$(LANE_ABSTRACT)/abstract.sum: $(LANE_BUILD)/$(LANE_ABSTRACT_STAGE).odb FORCE
	$(call content_sum,$< $(LANE_SDC) $(LANE_FLOW)/setup.tcl $(TOP_FLOW)/lane_abstract.tcl)

$(LANE_ABSTRACT)/$(LANE)_%.lib: $(LANE_ABSTRACT)/abstract.sum
	@echo "$(LANE): abstract $*"
	@LANE_FLOW_DIR=$(LANE_FLOW) BUILD_DIR=$(LANE_BUILD) LANE_DB=$(LANE_BUILD)/$(LANE_ABSTRACT_STAGE).odb LANE_SDC=$(LANE_SDC) \
	  LANE_VIEW_DIR=$(LANE_ABSTRACT) ABSTRACT_CORNER=$* LANE_CLOCK_TREE=$(if $(filter place,$(LANE_ABSTRACT_STAGE)),0,1) $(GRADE_ENV) $(PNR_RUN) $(TOP_FLOW)/lane_abstract.tcl \
	  > $(LANE_ABSTRACT)/$*.log 2>&1 || { tail -n 20 $(LANE_ABSTRACT)/$*.log; exit 1; }
	@touch $@

$(LANE_ABSTRACT)/$(LANE).lef: $(LANE_ABSTRACT)/$(LANE)_ss.lib
	@touch $@

$(LANE_ABSTRACT)/$(LANE)_%_clock.txt: $(LANE_ABSTRACT)/$(LANE)_%.lib
	@test -s $@ || { echo "$(LANE): $@ was not written with its abstract"; exit 1; }

# synthesis with the lane as a hardened block
$(TOP_BUILD)/synth.sum: $(TOP_LANE_FILES) FORCE | $(GRADE_FILE)
	$(call content_sum,$(TOP_RTL) $(TOP_SDC) $(TOP_FLOW)/setup.tcl tools/synth_top.tcl $(TOP_LANE_FILES))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.sum
	$(call top_stage,$(SYNTH_TOP_RUN),,$(TOP_REPORTS)/synth.log)
	@cat $(TOP_REPORTS)/synth_results.txt

# lane row, strip, pins and scan flops, then the power grid
$(TOP_BUILD)/floorplan.sum: $(TOP_BUILD)/synth.v FORCE
	$(call content_sum,$< $(TOP_SDC) $(TOP_LANE_FILES) $(LANE_FLOW)/scan.tcl \
	  $(addprefix $(TOP_FLOW)/,setup.tcl floorplan.tcl scan.tcl))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.sum
	$(call top_stage,$(PNR_RUN),$(TOP_FLOW)/floorplan.tcl,$(TOP_REPORTS)/floorplan.log)

$(TOP_BUILD)/pdn.sum: $(TOP_BUILD)/floorplan.odb FORCE
	$(call content_sum,$< $(TOP_SDC) $(TOP_LANE_FILES) $(addprefix $(TOP_FLOW)/,setup.tcl pdn.tcl))

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.sum
	$(call top_stage,$(PNR_RUN),$(TOP_FLOW)/pdn.tcl,$(TOP_REPORTS)/pdn.log)

# strip placement, scan stitching and the placement reports
$(TOP_BUILD)/place.sum: $(TOP_BUILD)/pdn.odb FORCE
	$(call content_sum,$< $(TOP_SDC) $(TOP_LANE_FILES) $(LANE_FLOW)/scan.tcl \
	  $(addprefix $(TOP_FLOW)/,setup.tcl scan.tcl place.tcl))

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.sum
	$(call top_stage,$(PNR_RUN),$(TOP_FLOW)/place.tcl,$(TOP_REPORTS)/place.log)
	@sed -n '/Final congestion report/,/^Total/p' $(TOP_REPORTS)/place.log > $(TOP_REPORTS)/place_congestion.txt
	@cat $(TOP_REPORTS)/place_area.txt $(TOP_REPORTS)/place_timing.txt $(TOP_REPORTS)/place_congestion.txt

# placed timing in each mode, one session each, since the modes name their clocks apart
timing-top: $(TOP_BUILD)/place.odb
	@for mode in func shift; do \
	  $(TOP_ENV) SIGNOFF_MODE=$$mode TIMING_STAGE=place $(PNR_RUN) $(TOP_FLOW)/timing.tcl \
	    > $(TOP_REPORTS)/place_$$mode.log 2>&1 || { tail -n 20 $(TOP_REPORTS)/place_$$mode.log; exit 1; }; \
	  echo "$(TOP): placed timing, $$mode"; cat $(TOP_REPORTS)/place_$${mode}_timing.txt; \
	done

$(TOP_REPORTS)/place.png: $(TOP_BUILD)/place.odb $(TOP_FLOW)/image.tcl
	$(call top_stage,IMAGE_DEF=$(TOP_BUILD)/place.def IMAGE_FILE=$@ $(VIEWER_RUN),$(TOP_FLOW)/image.tcl,$(TOP_REPORTS)/image.log)

# feed points of the top's IR drop analysis, from the bump points that the power grid stage writes
.PHONY: power-sources
power-sources: $(TOP_BUILD)/pdn.odb
	$(PYTHON_EXE) scripts/power_sources.py $(TOP_REPORTS) signoff/$(TOP).power.toml

.PHONY: cts-top route-top eco-top finish-top

cts-top: $(TOP_BUILD)/cts.odb
route-top: $(TOP_BUILD)/route.odb
eco-top: $(TOP_BUILD)/eco.odb
finish-top: $(TOP_BUILD)/final.gds $(TOP_REPORTS)/final.png

# hand-off views of the top, as the lane's: abstract, netlist and constraints, then one session for each corner
TOP_VIEWS := $(TOP_BUILD)/views
TOP_LIBS := $(foreach corner,ss tt ff,$(TOP_VIEWS)/$(TOP)_$(corner).lib)
.PHONY: views-top
views-top: $(TOP_VIEWS)/$(TOP).lef $(TOP_LIBS)

$(TOP_VIEWS)/$(TOP).lef: $(TOP_BUILD)/final.gds $(TOP_SDC) $(TOP_LANE_FILES) $(addprefix $(TOP_FLOW)/,setup.tcl views.tcl)
	$(call top_stage,VIEW_DIR=$(TOP_VIEWS) $(PNR_RUN),$(TOP_FLOW)/views.tcl,$(TOP_REPORTS)/views.log)

$(TOP_VIEWS)/$(TOP)_%.lib: $(TOP_BUILD)/final.gds $(TOP_SDC) $(TOP_LANE_FILES) $(addprefix $(TOP_FLOW)/,setup.tcl views.tcl)
	$(call top_stage,VIEW_DIR=$(TOP_VIEWS) VIEW_CORNER=$(call upper_corner,$*) $(PNR_RUN),$(TOP_FLOW)/views.tcl,$(TOP_REPORTS)/views_$*.log)

# timing of a stage in each mode, one session each
define top_mode_reports
	@for mode in func shift; do \
	  $(TOP_ENV) SIGNOFF_MODE=$$mode REPORT_STAGE=$(1) $(PNR_RUN) $(TOP_FLOW)/stage_report.tcl \
	    > $(TOP_REPORTS)/$(1)_$$mode.log 2>&1 || { tail -n 20 $(TOP_REPORTS)/$(1)_$$mode.log; exit 1; }; \
	  cat $(TOP_REPORTS)/$(1)_$${mode}_timing.txt $(TOP_REPORTS)/$(1)_$${mode}_clock.txt; \
	done
endef

# core clock trunk, strip and control trees and repair in mission mode, then hold in shift mode
$(TOP_BUILD)/cts.sum: $(TOP_BUILD)/place.odb FORCE
	$(call content_sum,$< $(TOP_SDC) $(TOP_LANE_FILES) $(addprefix $(LANE_FLOW)/,clock.tcl report.tcl) \
	  $(addprefix $(TOP_FLOW)/,setup.tcl clock.tcl scan.tcl cts.tcl shift_hold.tcl stage_report.tcl))

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.sum
	$(call top_stage,SIGNOFF_MODE=func $(PNR_RUN),$(TOP_FLOW)/cts.tcl,$(TOP_REPORTS)/cts.log)
	@cat $(TOP_REPORTS)/cts_branch_delays.txt
	$(call top_stage,SIGNOFF_MODE=shift REPAIR_STAGE=cts $(PNR_RUN),$(TOP_FLOW)/shift_hold.tcl,$(TOP_REPORTS)/cts_shift_hold.log)
	$(call top_mode_reports,cts)

# global route, branch delays again, repair and detailed route
$(TOP_BUILD)/route.sum: $(TOP_BUILD)/cts.odb FORCE
	$(call content_sum,$< $(TOP_SDC) $(TOP_LANE_FILES) $(addprefix $(LANE_FLOW)/,clock.tcl report.tcl) \
	  $(addprefix $(TOP_FLOW)/,setup.tcl clock.tcl classes.tcl route.tcl stage_report.tcl))

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.sum
	$(call top_stage,SIGNOFF_MODE=func $(PNR_RUN),$(TOP_FLOW)/route.tcl,$(TOP_REPORTS)/route.log)
	@awk '/Final congestion report/ { found = 1 } found { print } found && /^Total/ { exit }' \
	  $(TOP_REPORTS)/route.log > $(TOP_REPORTS)/route_congestion.txt
	@grep '$(TOP_ROUTE_MESSAGES)' $(TOP_REPORTS)/route.log >> $(TOP_REPORTS)/route_congestion.txt || true
	@cat $(TOP_REPORTS)/route_congestion.txt $(TOP_REPORTS)/route_branch_delays.txt $(TOP_REPORTS)/global_route_timing.txt
	$(call top_mode_reports,route)

# global route and its repair alone, for trials judged before detailed routing
.PHONY: groute-top
groute-top: $(TOP_BUILD)/global_route.odb

$(TOP_BUILD)/global_route.odb: $(TOP_BUILD)/route.sum
	$(call top_stage,SIGNOFF_MODE=func ROUTE_STOP=global_route $(PNR_RUN),$(TOP_FLOW)/route.tcl,$(TOP_REPORTS)/global_route.log)
	@cat $(TOP_REPORTS)/global_route_timing.txt

# ECO on the routed top: repair on extracted parasitics in each mode, then fill
$(TOP_BUILD)/eco.sum: $(TOP_BUILD)/route.odb FORCE
	$(call content_sum,$< $(TOP_SDC) $(TOP_LANE_FILES) $(addprefix $(LANE_FLOW)/,clock.tcl report.tcl) \
	  $(addprefix $(TOP_FLOW)/,setup.tcl clock.tcl eco.tcl stage_report.tcl))

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.sum
	$(call top_stage,SIGNOFF_MODE=func $(PNR_RUN),$(TOP_FLOW)/eco.tcl,$(TOP_REPORTS)/eco.log)
	$(call top_mode_reports,eco)

# layout checks, the final database and the GDS with each lane's own layout, and pictures of the routed top
$(TOP_BUILD)/final.sum: $(TOP_BUILD)/eco.odb FORCE
	$(call content_sum,$< $(LANE_BUILD)/final.gds $(addprefix $(TOP_FLOW)/,setup.tcl finish.tcl gds.py))

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.sum
	$(call top_stage,PYTHON_EXE=$(PYTHON_EXE) LANE_GDS=$(LANE_BUILD)/final.gds $(PNR_RUN),$(TOP_FLOW)/finish.tcl,$(TOP_REPORTS)/finish.log)
	@cat $(TOP_REPORTS)/final_checks.txt $(TOP_REPORTS)/final_gds.txt

$(TOP_REPORTS)/final.png: $(TOP_BUILD)/final.gds $(TOP_FLOW)/final_image.tcl
	$(call top_stage,IMAGE_DEF=$(TOP_BUILD)/final.def IMAGE_FILE=$@ $(VIEWER_RUN),$(TOP_FLOW)/final_image.tcl,$(TOP_REPORTS)/final_image.log)
include checks.mk
include ci.mk
include signoff.mk
include levels.mk


include classes.mk

-include handoff.mk sizes.mk holdcells.mk
