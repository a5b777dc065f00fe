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
-include scripts/handoff_sdc.mk
-include scripts/handoff_checks.mk
-include scripts/reset_replay.mk
-include flow/eco_metal.mk
-include eco/eco.mk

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

# Power by instance group from the whole run's per-instance power. The fixed
# macro power is the specification's: 1.0 mW for each of the eight 256x64
# macros and 0.6 mW for each of the four 256x32 macros.
.PHONY: power-groups power-groups-bad
POWER_INSTANCES ?= build/signoff/full/power/instances.tsv
power-groups:
	python3 scripts/power_groups.py $(POWER_INSTANCES) 10.4

power-groups-bad:
	! python3 scripts/power_groups.py tests/cases/power_groups_bad.tsv 10.4

# Power with training idle. Between 1,000 and 3,100 ns the bench's test=ahb
# run does only register accesses over AHB: the reset's sweep has ended and
# its first training event comes at 3,178.6 ns. The run's configuration is the
# sign-off's with that window as its workload.
.PHONY: power-idle
POWER_IDLE_DIR := build/power_idle
POWER_IDLE_CONFIG := $(POWER_IDLE_DIR)/greenstone_pf_idle.toml
power-idle:
	mkdir -p $(POWER_IDLE_DIR)
	sed 's/^workload = "test=workload"$$/workload = "test=ahb"\nfrom_ns = 1000\nto_ns = 3100/' \
	  $(CONFIG) > $(POWER_IDLE_CONFIG)
	grep -q '^to_ns = 3100$$' $(POWER_IDLE_CONFIG)
	signoff run $(POWER_IDLE_CONFIG) --only power --out build/signoff/power_idle -j $(JOBS)
	python3 scripts/power_groups.py build/signoff/power_idle/power/instances.tsv 10.4

# Committed hand-off views
# views-update copies the views of the last make views (and make views-ir)
# into views/, for committing with the release. The whole run compares the
# committed LEF, netlist, SDCs and models with the ones just built.
.PHONY: views-update views-ir-rebuilt
HANDOFF_VIEWS := greenstone_pf.lef greenstone_pf.v greenstone_pf_func.sdc greenstone_pf_shift.sdc \
	$(foreach mode,func shift,$(foreach corner,ss ff,$(foreach side,early late,greenstone_pf_$(mode)_$(corner)_$(side).lib))) \
	greenstone_pf_ir.txt
views-update:
	mkdir -p views
	rm -f views/greenstone_pf*
	cp $(addprefix build/views/,$(HANDOFF_VIEWS)) views/

# The IR report needs the whole run's power, so it is compared after that run
# by a configuration that adds it to the rebuilt views.
VIEWS_IR_CONFIG := build/views_ir/greenstone_pf_ir.toml
views-ir-rebuilt:
	mkdir -p build/views_ir
	{ cat $(CONFIG); printf '\n[[rebuilt]]\ncommitted = "views/greenstone_pf_ir.txt"\nbuilt = "build/views/greenstone_pf_ir.txt"\n'; } \
	  > $(VIEWS_IR_CONFIG)
	signoff run $(VIEWS_IR_CONFIG) --only rebuilt --out build/signoff/views_ir -j $(JOBS)
