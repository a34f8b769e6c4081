# worst setup slack of each path class, on any database of either level
# CLASS_DB names the database, CLASS_SPEF sign-off's slow parasitics of it (else wires come from global routes),
# CLASS_DELAY max (setup at SS, the default) or min (hold at FF), and GRADE the constraints; the report goes to
# CLASS_REPORT
CLASS_REPORT ?= build/classes/$(notdir $(basename $(CLASS_DB)))_$(GRADE).txt
CLASS_DELAY ?= max
CLASS_ENV = CLASS_DB=$(CLASS_DB) CLASS_REPORT=$(CLASS_REPORT) CLASS_DELAY=$(CLASS_DELAY) $(if $(CLASS_SPEF),CLASS_SPEF=$(CLASS_SPEF)) \
  BUILD_DIR=$(dir $(CLASS_REPORT)) THREADS=$(THREADS) $(GRADE_ENV) LANE_FLOW_DIR=$(LANE_FLOW)

.PHONY: path-classes-lane path-classes-top

path-classes-lane:
	@test -s "$(CLASS_DB)" || { echo "classes: no database $(CLASS_DB)"; exit 1; }
	@mkdir -p $(dir $(CLASS_REPORT))
	@$(CLASS_ENV) CLASS_LEVEL=lane FLOW_DIR=$(LANE_FLOW) SDC_FILE=$(LANE_SDC) $(PNR_RUN) scripts/path_classes.tcl \
	  > $(CLASS_REPORT:.txt=.log) 2>&1 || { tail -n 20 $(CLASS_REPORT:.txt=.log); exit 1; }
	@cat $(CLASS_REPORT)

path-classes-top:
	@test -s "$(CLASS_DB)" || { echo "classes: no database $(CLASS_DB)"; exit 1; }
	@mkdir -p $(dir $(CLASS_REPORT))
	@$(CLASS_ENV) CLASS_LEVEL=top FLOW_DIR=$(TOP_FLOW) SDC_FILE=$(TOP_SDC) LANE_VIEW_DIR=$(TOP_LANE_VIEWS) \
	  $(PNR_RUN) scripts/path_classes.tcl > $(CLASS_REPORT:.txt=.log) 2>&1 || { tail -n 20 $(CLASS_REPORT:.txt=.log); exit 1; }
	@cat $(CLASS_REPORT)
