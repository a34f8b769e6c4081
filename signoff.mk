# full sign-off of both levels at both grades from a clean checkout
# the lanes run whole first, since each top's levels check reads its lane's own run
# the releases rebuild from their tags (README, Releases)
.PHONY: signoff signoff-lane signoff-top signoff-lane-1200 signoff-top-1200 project-checks

SIGNOFF_FULL = $(SIGNOFF) run -j $(THREADS) --release

# the layouts first, then each level's two grades side by side
signoff:
	$(MAKE) --no-print-directory finish-lane views-lane finish-top views-top
	$(MAKE) --no-print-directory -j 2 signoff-lane signoff-lane-1200
	$(MAKE) --no-print-directory -j 2 signoff-top signoff-top-1200
	$(MAKE) --no-print-directory project-checks

signoff-lane: finish-lane views-lane
	$(SIGNOFF_FULL) signoff/$(LANE).toml

signoff-top: finish-top
	$(SIGNOFF_FULL) signoff/$(TOP).toml

# the same layouts under the 1,200 MHz grade's configurations
signoff-lane-1200: finish-lane views-lane
	$(SIGNOFF_FULL) signoff/$(LANE)_1200.toml

signoff-top-1200: finish-top
	$(SIGNOFF_FULL) signoff/$(TOP)_1200.toml

# the project's own checks, each failing on a miss
# the checks across both levels run once at each grade; every check runs, and the target fails if any failed
project-checks: finish-lane views-lane finish-top views-top
	@failed=0; \
	  $(MAKE) --no-print-directory -k check-floorplan-lane scan-check-lane scan-check-top xprop-check xprop-check-bad scan-structure scan-structure-bad || failed=1; \
	  for grade in 1000 1200; do \
	    echo "levels: grade $$grade"; \
	    $(MAKE) --no-print-directory -k LEVELS_GRADE=$$grade flat-timing budget-table top-checks || failed=1; \
	  done; \
	  exit $$failed
