# release 1.2: engineering change on the routed databases of release 1.1
ECO_NAME := eco1
ECO_SRC := build/$(ECO_NAME)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# patched copy of the RTL, model and testbench, which stay frozen in place
.PHONY: eco-src

eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/patched.sum: FORCE
	$(call content_sum,$(sort $(wildcard rtl/*.v model/* tb/*.* tb/pending tb/models/*)) $(ECO_PATCHES))

$(ECO_SRC)/patched: $(ECO_SRC)/patched.sum
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb
	@cp -r rtl model tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: $$patch"; \
	  patch -p1 -F0 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

# lane: the patched RTL's synthesis is the reference for equivalence, the change's own logic is synthesized alone
ECO_LANE := $(LANE)_$(ECO_NAME)
ECO_LANE_BUILD := build/$(ECO_LANE)
ECO_LANE_REPORTS := $(ECO_LANE_BUILD)/reports
ECO_LANE_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(LANE_RTL))
ECO_LANE_ENV = FLOW_DIR=$(LANE_FLOW) BUILD_DIR=$(ECO_LANE_BUILD) REPORT_DIR=$(ECO_LANE_REPORTS) SDC_FILE=$(LANE_SDC) \
  THREADS=$(THREADS) START_DIR=$(LANE_BUILD)
ECO_DELTA_SDC := constraints/$(LANE)_delta.sdc

.PHONY: synth-lane-eco delta-lane-eco

synth-lane-eco: $(ECO_LANE_BUILD)/synth.v
delta-lane-eco: $(ECO_LANE_BUILD)/delta.v

# $(1) tool command, $(2) script, $(3) log, as run_stage in the change's build folder
define eco_lane_stage
	@mkdir -p $(ECO_LANE_REPORTS)
	@echo "$(ECO_LANE): $(basename $(notdir $(3)))"
	@$(ECO_LANE_ENV) $(1) $(2) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }
	@touch $@
endef

$(ECO_LANE_BUILD)/synth.sum: $(ECO_SRC)/patched FORCE
	$(call content_sum,$(ECO_LANE_RTL) $(LANE_SDC) $(LANE_FLOW)/setup.tcl tools/synth.tcl)

$(ECO_LANE_BUILD)/synth.v: $(ECO_LANE_BUILD)/synth.sum
	$(call eco_lane_stage,RTL_FILES="$(ECO_LANE_RTL)" SYNTH_NETLIST=$@ $(SYNTH_RUN),,$(ECO_LANE_REPORTS)/synth.log)
	@cat $(ECO_LANE_REPORTS)/synth_results.txt

$(ECO_LANE_BUILD)/delta.sum: FORCE
	$(call content_sum,eco/lane_delta.v $(ECO_DELTA_SDC) $(LANE_FLOW)/setup.tcl tools/synth_delta.tcl)

$(ECO_LANE_BUILD)/delta.v: $(ECO_LANE_BUILD)/delta.sum
	$(call eco_lane_stage,RTL_FILES=eco/lane_delta.v SYNTH_TOP=lane_delta SDC_FILE=$(ECO_DELTA_SDC) SYNTH_NETLIST=$@ \
	  $(SYNTH_DELTA_RUN),,$(ECO_LANE_REPORTS)/delta.log)
	@cat $(ECO_LANE_REPORTS)/delta_results.txt

# the change on lane-r7's routed database, then the checks, the GDS and the views as for the lane
.PHONY: eco-lane-eco finish-lane-eco views-lane-eco

eco-lane-eco: $(ECO_LANE_BUILD)/eco.odb
finish-lane-eco: $(ECO_LANE_BUILD)/final.gds
ECO_LANE_VIEWS := $(ECO_LANE_BUILD)/views
ECO_LANE_LIBS := $(foreach corner,ss tt ff,$(ECO_LANE_VIEWS)/$(LANE)_$(corner).lib)
views-lane-eco: $(ECO_LANE_VIEWS)/$(LANE).lef $(ECO_LANE_LIBS)

$(ECO_LANE_BUILD)/eco.sum: $(LANE_BUILD)/final.gds $(ECO_LANE_BUILD)/delta.v $(ECO_LANE_BUILD)/synth.v FORCE
	$(call content_sum,$(LANE_BUILD)/final.odb $(ECO_LANE_BUILD)/delta.v $(ECO_LANE_BUILD)/synth.v $(LANE_SDC) \
	  $(addprefix $(LANE_FLOW)/,setup.tcl clock.tcl report.tcl scan.tcl eco1.tcl))

$(ECO_LANE_BUILD)/eco.odb: $(ECO_LANE_BUILD)/eco.sum
	$(call eco_lane_stage,SYNTH_NETLIST=$(ECO_LANE_BUILD)/synth.v $(PNR_RUN),$(LANE_FLOW)/eco1.tcl,$(ECO_LANE_REPORTS)/eco1.log)
	@cat $(ECO_LANE_REPORTS)/eco1_cells.txt $(ECO_LANE_REPORTS)/eco1_timing.txt

$(ECO_LANE_BUILD)/final.sum: $(ECO_LANE_BUILD)/eco.odb FORCE
	$(call content_sum,$< $(addprefix $(LANE_FLOW)/,setup.tcl finish.tcl gds.py))

$(ECO_LANE_BUILD)/final.gds: $(ECO_LANE_BUILD)/final.sum
	$(call eco_lane_stage,PYTHON_EXE=$(PYTHON_EXE) $(PNR_RUN),$(LANE_FLOW)/finish.tcl,$(ECO_LANE_REPORTS)/finish.log)
	@cat $(ECO_LANE_REPORTS)/final_checks.txt $(ECO_LANE_REPORTS)/final_gds.txt

$(ECO_LANE_VIEWS)/$(LANE).lef: $(ECO_LANE_BUILD)/final.gds $(LANE_SDC) $(addprefix $(LANE_FLOW)/,setup.tcl views.tcl)
	$(call eco_lane_stage,VIEW_DIR=$(ECO_LANE_VIEWS) $(PNR_RUN),$(LANE_FLOW)/views.tcl,$(ECO_LANE_REPORTS)/views.log)

$(ECO_LANE_VIEWS)/$(LANE)_%.lib: $(ECO_LANE_BUILD)/final.gds $(LANE_SDC) $(addprefix $(LANE_FLOW)/,setup.tcl views.tcl)
	$(call eco_lane_stage,VIEW_DIR=$(ECO_LANE_VIEWS) VIEW_CORNER=$(call upper_corner,$*) $(PNR_RUN),$(LANE_FLOW)/views.tcl,$(ECO_LANE_REPORTS)/views_$*.log)

$(ECO_LANE_VIEWS)/$(LANE)_%_clock.txt: $(ECO_LANE_VIEWS)/$(LANE)_%.lib
	@test -s $@ || { echo "$(ECO_LANE): $@ was not written with its view"; exit 1; }

# pictures of the changed lane, with the new cells marked
ECO_LANE_IMAGE := $(ECO_LANE_REPORTS)/final.png
.PHONY: image-lane-eco
image-lane-eco: $(ECO_LANE_IMAGE)

$(ECO_LANE_IMAGE): $(ECO_LANE_BUILD)/final.gds $(LANE_FLOW)/eco1_image.tcl
	$(call eco_lane_stage,IMAGE_DEF=$(ECO_LANE_BUILD)/final.def IMAGE_FILE=$@ NEW_CELLS=$(ECO_LANE_REPORTS)/eco1_new_cells.txt \
	  $(VIEWER_GUI_RUN),$(LANE_FLOW)/eco1_image.tcl,$(ECO_LANE_REPORTS)/final_image.log)

# the changed lane proved equal to the patched RTL
.PHONY: equiv-lane-eco
equiv-lane-eco: $(ECO_LANE_BUILD)/final.gds
	$(ECO_LANE_ENV) RTL_FILES="$(ECO_LANE_RTL)" SYNTH_NETLIST=$(ECO_LANE_BUILD)/synth.v EQUIV_TOP=$(LANE) \
	  EQUIV_DB=$(ECO_LANE_BUILD)/final.odb EQUIV_CLOCKS=core_clk EQUIV_CONSTANTS=scan_en=0 EQUIV_REMOVE_PORTS=scan_out \
	  $(EQUIV_RUN) build/$(ECO_NAME)/equiv

# top: top-r10's routed database with the changed lane's views in all eight places, and its hold repaired at FF
ECO_TOP := $(TOP)_$(ECO_NAME)
ECO_TOP_BUILD := build/$(ECO_TOP)
ECO_TOP_REPORTS := $(ECO_TOP_BUILD)/reports
ECO_TOP_VIEWS := $(ECO_TOP_BUILD)/views
ECO_TOP_LANE_FILES = $(addprefix $(ECO_LANE_VIEWS)/$(LANE),.lef _ss.lib _tt.lib _ff.lib _ss_clock.txt _tt_clock.txt _ff_clock.txt)
ECO_TOP_ENV = FLOW_DIR=$(TOP_FLOW) BUILD_DIR=$(ECO_TOP_BUILD) REPORT_DIR=$(ECO_TOP_REPORTS) SDC_FILE=$(TOP_SDC) \
  THREADS=$(THREADS) LANE_VIEW_DIR=$(ECO_LANE_VIEWS) LANE_FLOW_DIR=$(LANE_FLOW) START_DIR=$(TOP_BUILD)

# sign-off's own parasitics of top-r10, which the hold repair reads for the nets that it leaves alone
ECO_TOP_START := build/signoff/$(TOP)-start
.PHONY: eco-top-eco finish-top-eco views-top-eco

$(ECO_TOP_BUILD)/start.sum: $(TOP_BUILD)/final.gds $(LANE_VIEWS)/$(LANE).lef $(LANE_LIBS) FORCE
	$(call content_sum,$(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds $(LANE_VIEWS)/$(LANE).lef $(LANE_LIBS) $(TOP_SDC) \
	  signoff/$(TOP).toml)

$(ECO_TOP_START)/parasitics/FF.spef: $(ECO_TOP_BUILD)/start.sum
	@echo "$(ECO_TOP): parasitics of $(TOP) from sign-off"
	@$(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS) --only parasitics --out $(ECO_TOP_START) \
	  > $(ECO_TOP_BUILD)/start_parasitics.log 2>&1 || { tail -n 20 $(ECO_TOP_BUILD)/start_parasitics.log; exit 1; }
	@test -s $@ || { echo "$(ECO_TOP): sign-off wrote no $@"; exit 1; }
	@touch $@

# $(1) tool command, $(2) script, $(3) log, as top_stage in the change's build folder
define eco_top_stage
	@mkdir -p $(ECO_TOP_REPORTS)
	@echo "$(ECO_TOP): $(basename $(notdir $(3)))"
	@$(ECO_TOP_ENV) $(1) $(2) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }
	@touch $@
endef

eco-top-eco: $(ECO_TOP_BUILD)/eco.odb
finish-top-eco: $(ECO_TOP_BUILD)/final.gds
ECO_TOP_LIBS := $(foreach corner,ss tt ff,$(ECO_TOP_VIEWS)/$(TOP)_$(corner).lib)
views-top-eco: $(ECO_TOP_VIEWS)/$(TOP).lef $(ECO_TOP_LIBS)

$(ECO_TOP_BUILD)/eco.sum: $(ECO_TOP_START)/parasitics/FF.spef $(ECO_TOP_LANE_FILES) FORCE
	$(call content_sum,$(TOP_BUILD)/final.odb $(ECO_TOP_START)/parasitics/FF.spef $(ECO_TOP_START)/parasitics/SS.spef \
	  $(ECO_TOP_LANE_FILES) $(TOP_SDC) $(addprefix $(LANE_FLOW)/,clock.tcl) \
	  $(addprefix $(TOP_FLOW)/,setup.tcl clock.tcl eco1.tcl eco1_timing.tcl) tools/pnr_hooks.tcl)

$(ECO_TOP_BUILD)/eco.odb: $(ECO_TOP_BUILD)/eco.sum
	$(call eco_top_stage,SIGNOFF_MODE=func SIGNOFF_DIR=$(ECO_TOP_START) $(PNR_RUN),$(TOP_FLOW)/eco1.tcl,$(ECO_TOP_REPORTS)/eco1.log)
	@cat $(ECO_TOP_REPORTS)/eco1_timing.txt

$(ECO_TOP_BUILD)/final.sum: $(ECO_TOP_BUILD)/eco.odb $(ECO_LANE_BUILD)/final.gds FORCE
	$(call content_sum,$< $(ECO_LANE_BUILD)/final.gds $(addprefix $(TOP_FLOW)/,setup.tcl finish.tcl gds.py))

$(ECO_TOP_BUILD)/final.gds: $(ECO_TOP_BUILD)/final.sum
	$(call eco_top_stage,PYTHON_EXE=$(PYTHON_EXE) LANE_GDS=$(ECO_LANE_BUILD)/final.gds $(PNR_RUN),$(TOP_FLOW)/finish.tcl,$(ECO_TOP_REPORTS)/finish.log)
	@cat $(ECO_TOP_REPORTS)/final_checks.txt $(ECO_TOP_REPORTS)/final_gds.txt

$(ECO_TOP_VIEWS)/$(TOP).lef: $(ECO_TOP_BUILD)/final.gds $(TOP_SDC) $(ECO_TOP_LANE_FILES) $(addprefix $(TOP_FLOW)/,setup.tcl views.tcl)
	$(call eco_top_stage,VIEW_DIR=$(ECO_TOP_VIEWS) $(PNR_RUN),$(TOP_FLOW)/views.tcl,$(ECO_TOP_REPORTS)/views.log)

$(ECO_TOP_VIEWS)/$(TOP)_%.lib: $(ECO_TOP_BUILD)/final.gds $(TOP_SDC) $(ECO_TOP_LANE_FILES) $(addprefix $(TOP_FLOW)/,setup.tcl views.tcl)
	$(call eco_top_stage,VIEW_DIR=$(ECO_TOP_VIEWS) VIEW_CORNER=$(call upper_corner,$*) $(PNR_RUN),$(TOP_FLOW)/views.tcl,$(ECO_TOP_REPORTS)/views_$*.log)

# project checks of release 1.2, on the changed databases
# the top's chains are the same as top-r10's, since its change adds only hold cells
.PHONY: project-checks-eco check-floorplan-lane-eco

check-floorplan-lane-eco: $(ECO_LANE_BUILD)/final.gds
	@$(ECO_LANE_ENV) CHECK_DEF=$(ECO_LANE_BUILD)/final.def $(VIEWER_RUN) scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO\|^read '

ECO_CHECK_VARS = LANE_NETLIST=$(ECO_LANE_VIEWS)/$(LANE).v LANE_CHAINS=$(ECO_LANE_REPORTS)/scan_chains.txt \
  TOP_NETLIST=$(ECO_TOP_VIEWS)/$(TOP).v XPROP_RTL="$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))" \
  CHECKS_BUILD=build/checks-$(ECO_NAME) LEVELS_BUILD=build/levels-$(ECO_NAME) \
  LEVELS_LANE_DB=$(ECO_LANE_BUILD)/final.odb LEVELS_TOP_DB=$(ECO_TOP_BUILD)/final.odb \
  LEVELS_LANE_SPEF_ss=$(ECO_LANE_VIEWS)/$(LANE)_ss.spef LEVELS_LANE_SPEF_ff=$(ECO_LANE_VIEWS)/$(LANE)_ff.spef

project-checks-eco: views-lane-eco views-top-eco
	$(MAKE) --no-print-directory -k check-floorplan-lane-eco
	$(MAKE) --no-print-directory -k $(ECO_CHECK_VARS) scan-check-lane scan-check-top xprop-check flat-timing budget-table top-checks

# hand-off set of release 1.2, from the changed databases
# the sub-make takes the changed builds as the levels' own, so their final layouts are marked old, which keeps it
# from the frozen flow's rules for them
ECO_HANDOFF_VARS = LANE_BUILD=$(ECO_LANE_BUILD) LANE_VIEWS=$(ECO_LANE_VIEWS) TOP_BUILD=$(ECO_TOP_BUILD) \
  TOP_VIEWS=$(ECO_TOP_VIEWS) TOP_LANE_VIEWS=$(ECO_LANE_VIEWS) HANDOFF=build/handoff-$(ECO_NAME) \
  HANDOFF_WORK=build/handoff-work-$(ECO_NAME) HANDOFF_LANE_RUN=lane-$(ECO_NAME) HANDOFF_TOP_RUN=top-$(ECO_NAME) \
  LEVELS_BUILD=build/levels-$(ECO_NAME) LEVELS_LANE_DB=$(ECO_LANE_BUILD)/final.odb LEVELS_TOP_DB=$(ECO_TOP_BUILD)/final.odb \
  LEVELS_LANE_SPEF_ss=$(ECO_LANE_VIEWS)/$(LANE)_ss.spef LEVELS_LANE_SPEF_ff=$(ECO_LANE_VIEWS)/$(LANE)_ff.spef

.PHONY: handoff-eco
handoff-eco: views-lane-eco views-top-eco
	@$(MAKE) --no-print-directory $(ECO_CHECK_VARS) flat-timing budget-table
	@$(MAKE) --no-print-directory -o $(ECO_LANE_BUILD)/final.gds -o $(ECO_TOP_BUILD)/final.gds $(ECO_HANDOFF_VARS) handoff-set
