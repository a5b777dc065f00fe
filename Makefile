# greenstone_pf build and checks
SHELL := /bin/bash
CONFIG := signoff/greenstone_pf.toml
SIGNOFF := signoff run $(CONFIG)
JOBS ?= 8

.PHONY: all bench mutants coverage early ci signoff lock

all: place

-include flow/flow.mk
-include scripts/sim_checks.mk
-include scripts/layout_checks.mk
-include scripts/views.mk

# Function
lock:
	signoff lock

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench -j $(JOBS)

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants -j $(JOBS)

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage -j $(JOBS)

# Constraints on the placed database
early:
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early -j $(JOBS)

# Continuous integration
ci:
	bash scripts/run_ci.sh

# Full sign-off: the flow to GDS, the sign-off command, then our own checks
.PHONY: signoff-run own-checks
signoff: final
	bash scripts/run_signoff.sh

# The whole run writes its figures to runs/signoff.csv, which is committed
# with the run's record, and a later --release run compares against them.
signoff-run:
	$(SIGNOFF) --out build/signoff/full -j $(JOBS) --record

own-checks:
	bash scripts/run_signoff.sh --own
