CI_BUILD := build/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_STEPS := lane-function top-function lane-bench-1200 top-bench-1200 bench-faults bench-faults-bad level-cases lane-place \
  lane-equiv lane-early lane-early-1200 lane-floorplan top-synth top-early top-early-1200

SIGNOFF ?= signoff
SIGNOFF_RUN = $(SIGNOFF) run -j $(THREADS)

include tools/equiv.mk

.PHONY: ci ci-steps $(addprefix ci-,$(CI_STEPS))

# every step runs even when one fails, and the times of all are listed at the end
ci:
	@rm -rf $(CI_BUILD)
	@mkdir -p $(CI_BUILD)
	@status=0; \
	  $(MAKE) --no-print-directory -k ci-steps || status=$$?; \
	  passed=0; failed=0; \
	  echo "ci: step           result  seconds"; \
	  for step in $(CI_STEPS); do \
	    if [ -f $(CI_BUILD)/$$step.time ]; then cat $(CI_BUILD)/$$step.time; else printf 'ci: %-14s not run\n' $$step; fi; \
	    if grep -qs ' passed ' $(CI_BUILD)/$$step.time; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  done; \
	  echo "ci: $$passed passed, $$failed failed"; \
	  [ $$status -eq 0 ] && [ $$failed -eq 0 ]

ci-steps: $(addprefix ci-,$(CI_STEPS))

# timed step
# $(1) name, $(2) command; the output is kept in build/ci/NAME.log and shown with the name in front
define ci_step
	@mkdir -p $(CI_BUILD)
	@start=$$(date +%s); status=0; \
	  { $(2); } 2>&1 | tee $(CI_BUILD)/$(1).log | sed -u 's/^/$(1): /' || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  result=$$([ $$status -eq 0 ] && echo passed || echo FAILED); \
	  printf 'ci: %-14s %-7s %7d\n' $(1) $$result $$seconds | tee $(CI_BUILD)/$(1).time; \
	  exit $$status
endef

# sign-off run
# PARTIAL and OPEN exit 0 and pass, FAIL and ERROR fail, and so does a run that ends without a verdict
signoff_step = $(SIGNOFF_RUN) $(1) --out $(CI_BUILD)/$(2) && grep -qE '"verdict": "(PASS|OPEN|PARTIAL)"' $(CI_BUILD)/$(2)/report.json

# function of both levels
ci-lane-function:
	$(call ci_step,lane-function,$(call signoff_step,signoff/$(LANE).toml --only $(CI_FUNCTION_CHECKS),lane-function))

ci-top-function:
	$(call ci_step,top-function,$(call signoff_step,signoff/$(TOP).toml --only $(CI_FUNCTION_CHECKS),top-function))

# the 1,200 MHz grade's configurations on the same sources
CI_GRADE_CHECKS ?= lock,design,bench

ci-lane-bench-1200:
	$(call ci_step,lane-bench-1200,$(call signoff_step,signoff/$(LANE)_1200.toml --only $(CI_GRADE_CHECKS),lane-bench-1200))

ci-top-bench-1200:
	$(call ci_step,top-bench-1200,$(call signoff_step,signoff/$(TOP)_1200.toml --only $(CI_GRADE_CHECKS),top-bench-1200))

# the bench's faults at both core periods, and the fault check failing on bad patches
ci-bench-faults:
	$(call ci_step,bench-faults,$(MAKE) --no-print-directory bench-faults)

ci-bench-faults-bad: ci-bench-faults
	$(call ci_step,bench-faults-bad,$(MAKE) --no-print-directory bench-faults-bad)

# the levels checks' verdicts on made-up sessions
ci-level-cases:
	$(call ci_step,level-cases,$(MAKE) --no-print-directory level-check-cases)

# lane through global placement
ci-lane-place:
	$(call ci_step,lane-place,$(MAKE) --no-print-directory place-lane)

# placed lane against the RTL
LANE_EQUIV = $(LANE_ENV) RTL_FILES="$(LANE_RTL)" SYNTH_NETLIST=$(LANE_BUILD)/synth.v \
  EQUIV_TOP=$(LANE) EQUIV_DB=$(LANE_BUILD)/place.odb EQUIV_CLOCKS=core_clk EQUIV_CONSTANTS=scan_en=0 \
  EQUIV_REMOVE_PORTS=scan_out $(EQUIV_RUN) $(CI_BUILD)/lane-equiv

ci-lane-equiv: ci-lane-place
	$(call ci_step,lane-equiv,$(LANE_EQUIV))

# constraints and taps of the placed lane
ci-lane-early: ci-lane-place
	$(call ci_step,lane-early,$(call signoff_step,signoff/$(LANE).toml --early $(LANE_BUILD)/place.def,lane-early))

ci-lane-early-1200: ci-lane-place
	$(call ci_step,lane-early-1200,$(call signoff_step,signoff/$(LANE)_1200.toml --early $(LANE_BUILD)/place.def,lane-early-1200))

# steps after placement
# they only read the placed lane, so their own make runs take it as it is, and several can run at once
CI_AFTER_PLACE = $(MAKE) --no-print-directory -o $(LANE_BUILD)/place.odb

# floorplan and scan targets of the placed lane
ci-lane-floorplan: ci-lane-place
	$(call ci_step,lane-floorplan,$(CI_AFTER_PLACE) check-floorplan-lane)

# top synthesis on the placed lane's abstract, and its constraints
ci-top-synth: ci-lane-place
	$(call ci_step,top-synth,$(CI_AFTER_PLACE) TOP_LANE_VIEWS=$(LANE_ABSTRACT) synth-top)

ci-top-early: ci-top-synth
	$(call ci_step,top-early,$(call signoff_step,signoff/$(TOP).toml --early $(TOP_BUILD)/synth.v,top-early))

ci-top-early-1200: ci-top-synth
	$(call ci_step,top-early-1200,$(call signoff_step,signoff/$(TOP)_1200.toml --early $(TOP_BUILD)/synth.v,top-early-1200))
