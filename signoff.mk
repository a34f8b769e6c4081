# full sign-off of both levels from a clean checkout
# the lane runs whole first, since the top's levels check reads the lane's own run
# make signoff signs off release 1.2, the changes on release 1.1's rebuilt databases, with the release bars;
# make signoff-1.1 signs off release 1.1 alone
.PHONY: signoff signoff-1.1 signoff-lane signoff-top project-checks signoff-lane-eco signoff-top-eco

SIGNOFF_FULL = $(SIGNOFF) run -j $(THREADS)
SIGNOFF_ECO_BARS ?= --release

signoff: signoff-lane-eco signoff-top-eco project-checks-eco

signoff-1.1: signoff-lane signoff-top project-checks

signoff-lane-eco: finish-lane-eco views-lane-eco
	$(SIGNOFF_FULL) $(SIGNOFF_ECO_BARS) signoff/$(LANE)_$(ECO_NAME).toml

signoff-top-eco: signoff-lane-eco finish-top-eco views-top-eco
	$(SIGNOFF_FULL) $(SIGNOFF_ECO_BARS) signoff/$(TOP)_$(ECO_NAME).toml

signoff-lane: finish-lane views-lane
	$(SIGNOFF_FULL) signoff/$(LANE).toml

signoff-top: signoff-lane finish-top
	$(SIGNOFF_FULL) signoff/$(TOP).toml

# the project's own checks, each failing on a miss that signoff/pending does not list
project-checks: finish-lane views-lane finish-top views-top
	$(MAKE) --no-print-directory -k check-floorplan-lane scan-check-lane scan-check-top xprop-check flat-timing budget-table top-checks
