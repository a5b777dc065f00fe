# Hand-off extras: IR report, abstract against GDS, GDS digest

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_DIR ?= $(HANDOFF_ROOT)/build/views
HANDOFF_SCRIPTS = $(HANDOFF_ROOT)/scripts/views
HANDOFF_CASES = $(HANDOFF_ROOT)/tests/cases

# klayout's Python module comes with the tools' own interpreter.
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# IR report from the last ir-offsets run and the power it solved with
HANDOFF_IR_WORK ?= $(or $(LAYOUT_WORK),$(HANDOFF_ROOT)/build/layoutcheck)
HANDOFF_IR_POWER ?= $(or $(IR_INSTANCE_POWER),$(HANDOFF_ROOT)/build/signoff/full/power/instances.tsv)
HANDOFF_IR_OFFSETS_X ?= 0 25 50 75
HANDOFF_IR_OFFSETS_Y ?= 0 25

# Abstract check, with the layer map of the kit's KLayout technology
ABSTRACT_LEF ?= $(VIEWS_DIR)/greenstone_pf.lef
ABSTRACT_GDS ?= $(VIEWS_DIR)/greenstone_pf.gds
ABSTRACT_TECH = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
ABSTRACT_OUT = $(VIEWS_DIR)/abstract_check

GDS_DIGEST_FILES ?= $(VIEWS_DIR)/greenstone_pf.gds

.PHONY: views-ir abstract-check abstract-check-bad gds-digest

# views removes every greenstone_pf* file of VIEWS_DIR, so this runs after it.
views-ir:
	@mkdir -p $(VIEWS_DIR)
	python3 $(HANDOFF_SCRIPTS)/ir_report.py $(HANDOFF_IR_WORK)/ir_offsets.log $(HANDOFF_IR_WORK)/ir_offsets \
	  $(HANDOFF_IR_POWER) "$(HANDOFF_IR_OFFSETS_X)" "$(HANDOFF_IR_OFFSETS_Y)" $(VIEWS_DIR)/greenstone_pf_ir.txt

abstract-check:
	@mkdir -p $(ABSTRACT_OUT)
	@$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/check_abstract.py $(ABSTRACT_LEF) $(ABSTRACT_GDS) $(ABSTRACT_TECH) \
	  > $(ABSTRACT_OUT)/good.log 2>&1; status=$$?; cat $(ABSTRACT_OUT)/good.log; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(ABSTRACT_OUT)/good.log)" = "ABSTRACT PASS" ]

# One pin moved in the LEF: the check must fail on that pin, not on a crash.
abstract-check-bad:
	@mkdir -p $(ABSTRACT_OUT)
	python3 $(HANDOFF_CASES)/abstract_pin_moved.py $(ABSTRACT_LEF) $(ABSTRACT_OUT)/pin_moved.lef
	! cmp -s $(ABSTRACT_LEF) $(ABSTRACT_OUT)/pin_moved.lef
	@$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/check_abstract.py $(ABSTRACT_OUT)/pin_moved.lef $(ABSTRACT_GDS) $(ABSTRACT_TECH) \
	  > $(ABSTRACT_OUT)/pin_moved.log 2>&1; status=$$?; cat $(ABSTRACT_OUT)/pin_moved.log; \
	[ $$status -ne 0 ] && [ "$$(tail -n 1 $(ABSTRACT_OUT)/pin_moved.log)" = "ABSTRACT FAIL" ] \
	  && grep -q '^MISMATCH: haddr\[2\] on M4' $(ABSTRACT_OUT)/pin_moved.log \
	  && ! grep -q -e '^ERROR' -e '^Traceback' $(ABSTRACT_OUT)/pin_moved.log \
	  || { echo "abstract-check-bad: expected the check to fail on pin haddr[2]"; false; }

gds-digest:
	@python3 $(HANDOFF_SCRIPTS)/gds_digest.py $(GDS_DIGEST_FILES)
