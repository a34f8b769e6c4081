# checks across the lane and the top
# the inputs are make variables, so a check can be pointed at any pair of final databases and lane parasitics
# LEVELS_GRADE=1200 times the same layouts at the 1,200 MHz grade, in a folder of its own
LEVELS_GRADE ?= 1000
ifeq ($(filter 1000 1200,$(LEVELS_GRADE)),)
$(error LEVELS_GRADE must be 1000 or 1200, not $(LEVELS_GRADE))
endif
LEVELS_GRADE_VARS := $(GRADE_VARS_$(LEVELS_GRADE))
LEVELS_PERIOD := $(patsubst CORE_PERIOD_PS=%,%,$(filter CORE_PERIOD_PS=%,$(LEVELS_GRADE_VARS)))
LEVELS_BUILD := $(BUILD_ROOT)/levels$(if $(filter 1200,$(LEVELS_GRADE)),-1200)
LEVELS_LANE_DB ?= $(LANE_BUILD)/final.odb
LEVELS_TOP_DB ?= $(TOP_BUILD)/final.odb
LEVELS_LANE_SPEF_ss ?= $(LANE_VIEWS)/$(LANE)_ss.spef
LEVELS_LANE_SPEF_ff ?= $(LANE_VIEWS)/$(LANE)_ff.spef
LEVELS_LANES := $(foreach n,0 1 2 3 4 5 6 7,u_lane$(n))
LEVELS_SESSIONS := func_ss func_ff shift_ss shift_ff
LEVELS_NETLISTS := $(LEVELS_BUILD)/netlists
LEVELS_ENV = BUILD_DIR=$(LEVELS_BUILD) LANE_FLOW_DIR=$(LANE_FLOW) LANE_SDC=$(LANE_SDC) $(LEVELS_GRADE_VARS)

.PHONY: flat-timing budget-table top-checks
.PRECIOUS: $(LEVELS_BUILD)/flat/%/inputs.sum $(LEVELS_BUILD)/lane/%/inputs.sum

# a layout tool session with its log, timed
# $(1) label, $(2) environment, $(3) script, $(4) log
define levels_session
	@mkdir -p $(dir $(4))
	@start=$$(date +%s); \
	  $(LEVELS_ENV) $(2) $(PNR_RUN) $(3) > $(4) 2>&1 || \
	    { tail -n 20 $(4); echo "levels: $(1) failed, log in $(4)"; exit 1; }; \
	  echo "levels: $(1), $$(( $$(date +%s) - start )) s"
endef

# neither the lane's parasitics nor the top may be older than the lane's final database, so a run across a
# rebuild of either level stops here rather than time two layouts that don't belong together
define levels_inputs
	@for file in $(LEVELS_LANE_DB) $(LEVELS_TOP_DB) $(LEVELS_LANE_SPEF_ss) $(LEVELS_LANE_SPEF_ff); do \
	  test -s $$file || { echo "levels: $$file is missing"; exit 1; }; \
	done
	@for file in $(LEVELS_LANE_SPEF_ss) $(LEVELS_LANE_SPEF_ff) $(LEVELS_TOP_DB); do \
	  test ! $$file -ot $(LEVELS_LANE_DB) || { echo "levels: $$file is older than $(LEVELS_LANE_DB)"; exit 1; }; \
	done
endef

# the grade's settings as a file, rewritten only when they change, so that the sums of the timed steps follow them
$(LEVELS_BUILD)/grade.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(LEVELS_GRADE_VARS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# netlists of both final databases and the top's own parasitics
$(LEVELS_NETLISTS)/inputs.sum: FORCE
	$(levels_inputs)
	$(call content_sum,$(LEVELS_LANE_DB) $(LEVELS_TOP_DB) $(LANE_FLOW)/setup.tcl scripts/flat_timing.tcl)

# the top must have been built on a lane of the same outline and pins, since flat timing joins the lane's own
# netlist to the top's wires at those pins
$(LEVELS_NETLISTS)/$(TOP).v: $(LEVELS_NETLISTS)/inputs.sum
	@rm -f $@
	$(call levels_session,lane netlist,FLAT_STEP=netlist FLAT_DB=$(LEVELS_LANE_DB) \
	  FLAT_NETLIST=$(LEVELS_NETLISTS)/$(LANE).v FLAT_PINS=$(LEVELS_NETLISTS)/lane_pins.txt, \
	  scripts/flat_timing.tcl,$(LEVELS_NETLISTS)/lane.log)
	$(call levels_session,top netlist and parasitics,FLAT_STEP=netlist FLAT_DB=$(LEVELS_TOP_DB) \
	  FLAT_NETLIST=$(LEVELS_NETLISTS)/$(TOP).tmp.v FLAT_SPEF=$(LEVELS_NETLISTS)/$(TOP).spef \
	  FLAT_PINS=$(LEVELS_NETLISTS)/top_lane_pins.txt,scripts/flat_timing.tcl,$(LEVELS_NETLISTS)/top.log)
	@diff $(LEVELS_NETLISTS)/lane_pins.txt $(LEVELS_NETLISTS)/top_lane_pins.txt > $(LEVELS_NETLISTS)/lane_pins.diff || \
	  { head -n 10 $(LEVELS_NETLISTS)/lane_pins.diff; \
	    echo "levels: $(LEVELS_TOP_DB) was built on another outline or other pins of $(LANE)"; exit 1; }
	@mv $(LEVELS_NETLISTS)/$(TOP).tmp.v $@

# flat timing, one mode and one corner a session
levels_mode = $(word 1,$(subst _, ,$(1)))
levels_corner = $(word 2,$(subst _, ,$(1)))

$(LEVELS_BUILD)/flat/%/inputs.sum: $(LEVELS_NETLISTS)/$(TOP).v $(LEVELS_BUILD)/grade.txt FORCE
	$(levels_inputs)
	$(call content_sum,$(addprefix $(LEVELS_NETLISTS)/,$(LANE).v $(TOP).v $(TOP).spef) \
	  $(LEVELS_LANE_SPEF_$(call levels_corner,$*)) $(TOP_SDC) $(LANE_SDC) /opt/signoff/sdc.tcl tools/pnr_hooks.tcl \
	  scripts/flat_timing.tcl $(LEVELS_BUILD)/grade.txt)

$(LEVELS_BUILD)/flat/%/summary.txt: $(LEVELS_BUILD)/flat/%/inputs.sum
	@rm -f $@
	$(call levels_session,flat $*,FLAT_STEP=timing SIGNOFF_MODE=$(call levels_mode,$*) \
	  FLAT_CORNER=$(call upper_corner,$(call levels_corner,$*)) FLAT_OUT=$(@D) \
	  FLAT_TOP=$(TOP) FLAT_LANES="$(LEVELS_LANES)" \
	  FLAT_LANE_NETLIST=$(LEVELS_NETLISTS)/$(LANE).v FLAT_TOP_NETLIST=$(LEVELS_NETLISTS)/$(TOP).v \
	  FLAT_TOP_SPEF=$(LEVELS_NETLISTS)/$(TOP).spef FLAT_LANE_SPEF=$(LEVELS_LANE_SPEF_$(call levels_corner,$*)) \
	  SDC_FILE=$(TOP_SDC),scripts/flat_timing.tcl,$(@D)/session.log)

LEVELS_FLAT := $(foreach session,$(LEVELS_SESSIONS),$(LEVELS_BUILD)/flat/$(session)/summary.txt)

flat-timing: $(LEVELS_FLAT)
	@$(PYTHON_EXE) scripts/flat_timing.py --lanes "$(LEVELS_LANES)" --period $(LEVELS_PERIOD) \
	  --report $(LEVELS_BUILD)/flat_timing.txt $(^D)

# the lane alone against its own budgets, at each corner
$(LEVELS_BUILD)/lane/%/inputs.sum: $(LEVELS_NETLISTS)/$(TOP).v $(LEVELS_BUILD)/grade.txt FORCE
	$(levels_inputs)
	$(call content_sum,$(LEVELS_NETLISTS)/$(LANE).v $(LEVELS_LANE_SPEF_$*) $(LANE_SDC) /opt/signoff/sdc.tcl \
	  tools/pnr_hooks.tcl scripts/budget_table.tcl $(LEVELS_BUILD)/grade.txt)

$(LEVELS_BUILD)/lane/%/done: $(LEVELS_BUILD)/lane/%/inputs.sum
	@rm -f $@
	$(call levels_session,lane alone $*,BUDGET_CORNER=$(call upper_corner,$*) BUDGET_OUT=$(@D) \
	  BUDGET_LANE_NETLIST=$(LEVELS_NETLISTS)/$(LANE).v BUDGET_LANE_SPEF=$(LEVELS_LANE_SPEF_$*), \
	  scripts/budget_table.tcl,$(@D)/session.log)
	@touch $@

budget-table: $(LEVELS_BUILD)/lane/ss/done $(LEVELS_BUILD)/lane/ff/done $(LEVELS_BUILD)/flat/func_ss/summary.txt \
  $(LEVELS_BUILD)/flat/func_ff/summary.txt
	@$(PYTHON_EXE) scripts/budget_table.py --grade $(LEVELS_GRADE) --period $(LEVELS_PERIOD) \
	  --lanes "$(LEVELS_LANES)" --lane-slow $(LEVELS_BUILD)/lane/ss --lane-fast $(LEVELS_BUILD)/lane/ff \
	  --flat-slow $(LEVELS_BUILD)/flat/func_ss --flat-fast $(LEVELS_BUILD)/flat/func_ff \
	  --output $(LEVELS_BUILD)/budget_table.rst

# lane row, channels and SLVT share from the databases, and clock arrival at the port registers from flat timing
$(LEVELS_BUILD)/layout/%.tsv: $(LEVELS_NETLISTS)/inputs.sum scripts/top_checks.tcl
	$(call levels_session,$* layout,CHECK_DB=$(if $(filter top,$*),$(LEVELS_TOP_DB) CHECK_LANE=$(LANE),$(LEVELS_LANE_DB)) \
	  CHECK_OUT=$@,scripts/top_checks.tcl,$(@D)/$*.log)

top-checks: $(LEVELS_BUILD)/layout/lane.tsv $(LEVELS_BUILD)/layout/top.tsv $(LEVELS_FLAT)
	@$(PYTHON_EXE) scripts/top_checks.py --lane-layout $(LEVELS_BUILD)/layout/lane.tsv \
	  --top-layout $(LEVELS_BUILD)/layout/top.tsv --lanes "$(LEVELS_LANES)" --period $(LEVELS_PERIOD) \
	  --report $(LEVELS_BUILD)/top_checks.txt \
	  $(dir $(LEVELS_FLAT))

# the verdicts of the level checks on small made-up sessions, each built to pass or to fail
.PHONY: level-check-cases
level-check-cases:
	@$(PYTHON_EXE) tests/levels/check_cases.py
