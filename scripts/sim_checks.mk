# Scan shift and four-state reset simulations, included by the root Makefile

SIM_CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_CHECK_WORK = $(SIM_CHECK_ROOT)/build/simcheck
SCAN_ODB ?= $(SIM_CHECK_ROOT)/build/flow/results/asap7/greenstone_pf/base/6_final.odb
SCAN_BAD_CASES = $(sort $(wildcard $(SIM_CHECK_ROOT)/tests/cases/scan_*.edit))
FOUR_STATE_BAD_CASES = $(sort $(wildcard $(SIM_CHECK_ROOT)/tests/cases/four_state_*.edit))
EXPECT_FAIL = bash $(SIM_CHECK_ROOT)/scripts/sim/expect_fail.sh

.PHONY: scan-shift scan-shift-bad four-state four-state-bad

scan-shift:
	bash $(SIM_CHECK_ROOT)/scripts/scan_shift_sim.sh $(SCAN_ODB) $(SIM_CHECK_WORK)/scan

# The bad cases edit a copy of the same netlist, so they need the same database.
scan-shift-bad:
	test -n "$(SCAN_BAD_CASES)"
	for case in $(SCAN_BAD_CASES); do \
	  name=$$(basename $$case .edit); \
	  $(EXPECT_FAIL) "SCAN SHIFT FAIL" $$case $(SIM_CHECK_WORK)/$$name.log \
	    bash $(SIM_CHECK_ROOT)/scripts/scan_shift_sim.sh $(SCAN_ODB) $(SIM_CHECK_WORK)/$$name $$case || exit 1; \
	done

four-state:
	bash $(SIM_CHECK_ROOT)/scripts/four_state_sim.sh $(SIM_CHECK_WORK)/four_state

four-state-bad:
	test -n "$(FOUR_STATE_BAD_CASES)"
	for case in $(FOUR_STATE_BAD_CASES); do \
	  name=$$(basename $$case .edit); \
	  $(EXPECT_FAIL) "FOUR STATE FAIL" $$case $(SIM_CHECK_WORK)/$$name.log \
	    bash $(SIM_CHECK_ROOT)/scripts/four_state_sim.sh $(SIM_CHECK_WORK)/$$name $$case || exit 1; \
	done
