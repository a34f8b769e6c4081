# hold cells of the routed top and where their hold requirement comes from
HOLD_BUILD := build/holdcells
HOLD_CORNER ?= ff
HOLD_DB ?= $(TOP_BUILD)/final.odb
HOLD_SPEF ?= $(TOP_VIEWS)/$(TOP)_$(HOLD_CORNER).spef
HOLD_LANE_VIEWS ?= $(LANE_VIEWS)
HOLD_INPUTS = $(HOLD_DB) $(HOLD_SPEF) $(HOLD_LANE_VIEWS)/$(LANE)_$(HOLD_CORNER).lib $(TOP_SDC)

.PHONY: hold-cells

# the parasitics must come from the database at hand, so a database newer than its views stops the run
hold-cells:
	@for file in $(HOLD_INPUTS); do test -s $$file || { echo "hold cells: $$file is missing"; exit 1; }; done
	@test ! $(HOLD_SPEF) -ot $(HOLD_DB) || { echo "hold cells: $(HOLD_SPEF) is older than $(HOLD_DB)"; exit 1; }
	@mkdir -p $(HOLD_BUILD)
	@rm -f $(HOLD_BUILD)/hold_cells.txt
	@BUILD_DIR=$(HOLD_BUILD) FLOW_DIR=$(TOP_FLOW) LANE_VIEW_DIR=$(HOLD_LANE_VIEWS) SDC_FILE=$(TOP_SDC) THREADS=$(THREADS) \
	  HOLD_OUT=$(HOLD_BUILD) HOLD_CORNER=$(call upper_corner,$(HOLD_CORNER)) HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF) \
	  $(PNR_RUN) scripts/hold_cells.tcl > $(HOLD_BUILD)/session.log 2>&1 || \
	  { tail -n 20 $(HOLD_BUILD)/session.log; echo "hold cells: session failed, log in $(HOLD_BUILD)/session.log"; exit 1; }
	@$(PYTHON_EXE) scripts/hold_cells.py --trace $(HOLD_BUILD) --inputs $(HOLD_INPUTS) --report $(HOLD_BUILD)/hold_cells.txt
	@sed -n '/^group /,/^all /{p;/^all /q}' $(HOLD_BUILD)/hold_cells.txt
