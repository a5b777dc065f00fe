# Hand-off views of greenstone_pf from the routed database

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_DIR ?= $(VIEWS_ROOT)/build/views
VIEWS_RESULTS ?= $(or $(FLOW_RESULTS),$(VIEWS_ROOT)/build/flow/results/asap7/greenstone_pf/base)
VIEWS_ODB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_THREADS ?= 4
VIEWS_MODES ?= func shift
VIEWS_SCRIPTS = $(VIEWS_ROOT)/scripts/views
VIEWS_CASES = $(VIEWS_ROOT)/tests/cases

# Kit files, as the flow reads them
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/asap7
VIEWS_RCX_RULES = $(VIEWS_PLATFORM)/rcx_patterns.rules
VIEWS_SRAM_LIBS = $(VIEWS_PLATFORM)/lib/NLDM/fakeram7_256x32.lib $(VIEWS_PLATFORM)/lib/NLDM/fakeram_256x64.lib
VIEWS_ORFS_PRINT = $(MAKE) --no-print-directory -s -C $(FLOW_HOME) DESIGN_CONFIG=$(VIEWS_ROOT)/flow/config.mk
views_print = $(shell $(VIEWS_ORFS_PRINT) print-$(1) | sed -n 's/^$(1): //p')
VIEWS_KIT = VIEWS_SS_LIBS="$(call views_print,WC_NLDM_LIB_FILES) $(VIEWS_SRAM_LIBS)" \
	VIEWS_FF_LIBS="$(call views_print,BC_NLDM_LIB_FILES) $(VIEWS_SRAM_LIBS)" \
	VIEWS_LEFS="$(call views_print,TECH_LEF) $(call views_print,SC_LEF) $(call views_print,ADDITIONAL_LEFS)" \
	VIEWS_RCX_RULES=$(VIEWS_RCX_RULES)
VIEWS_SETTINGS = VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) VIEWS_GDS=$(VIEWS_GDS) \
	VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_MODES="$(VIEWS_MODES)"

# Comparison of the early and late models with the flat layout at SS and FF
VIEWS_COMPARE_TOLERANCE_PS ?= 3
VIEWS_COMPARE_SETTINGS = $(VIEWS_SETTINGS) VIEWS_COMPARE_TOLERANCE_PS=$(VIEWS_COMPARE_TOLERANCE_PS)
VIEWS_COMPARE_CASES = views_one_arc views_wrong_corner

.PHONY: views views-compare views-compare-bad

views:
	@$(VIEWS_SETTINGS) $(VIEWS_KIT) bash $(VIEWS_SCRIPTS)/views.sh

views-compare:
	@$(VIEWS_COMPARE_SETTINGS) $(VIEWS_KIT) VIEWS_COMPARE_OUT=$(VIEWS_DIR)/compare bash $(VIEWS_SCRIPTS)/views_compare.sh

# Each case must fail the comparison on its hold figures, not on a crash or a
# missing figure.
views-compare-bad:
	@for case in $(VIEWS_COMPARE_CASES); do \
	  out=$(VIEWS_DIR)/compare_bad/$$case; \
	  echo "== case $$case"; \
	  if env $(VIEWS_COMPARE_SETTINGS) $(VIEWS_KIT) VIEWS_COMPARE_OUT=$$out \
	       $$(grep -v '^#' $(VIEWS_CASES)/$$case.env) bash $(VIEWS_SCRIPTS)/views_compare.sh; then \
	    echo "ERROR: the comparison passed case $$case"; exit 1; fi; \
	  grep -q ' hold: the model differs by' $$out/comparison.txt \
	    || { echo "ERROR: case $$case failed on no hold figure"; exit 1; }; \
	  if grep -E 'missing|no figure|cannot read|failed|one side' $$out/comparison.txt; then \
	    echo "ERROR: case $$case failed on more than its figures"; exit 1; fi; \
	  echo "case $$case: the comparison fails on its figures"; \
	done

# The timing model's own checks on bad inputs: each case stops the model
# session of func at SS with its check's message (the '# expect:' line of the
# case), on the SPEF and model SDC of the last make views.
VIEWS_MODEL_CASES = views_model_swapped views_model_other_difference views_model_no_bound
VIEWS_MODEL_BAD_DIR = $(VIEWS_DIR)/model_bad
VIEWS_MODEL_BAD_LIBS = $(call views_print,WC_NLDM_LIB_FILES) $(VIEWS_SRAM_LIBS)

.PHONY: views-model-bad
views-model-bad:
	@for case in $(VIEWS_MODEL_CASES); do \
	  out=$(VIEWS_MODEL_BAD_DIR)/$$case; rm -rf $$out; mkdir -p $$out; \
	  expect=$$(sed -n 's/^# expect: //p' $(VIEWS_CASES)/$$case.env); \
	  [ -n "$$expect" ] || { echo "ERROR: $$case.env has no expect line"; exit 1; }; \
	  echo "== case $$case"; \
	  if env $(VIEWS_KIT) VIEWS_MODE=func VIEWS_CORNER=SS VIEWS_LIBS="$(VIEWS_MODEL_BAD_LIBS)" \
	       VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_DIR)/greenstone_pf_nominal.spef \
	       VIEWS_SDC=$(VIEWS_DIR)/work/greenstone_pf_func_model.sdc VIEWS_WORK=$$out VIEWS_THREADS=$(VIEWS_THREADS) \
	       VIEWS_EARLY_LIB=$$out/early.lib VIEWS_LATE_LIB=$$out/late.lib \
	       $$(grep -v '^#' $(VIEWS_CASES)/$$case.env) \
	       openroad -exit -no_init -threads $(VIEWS_THREADS) $(VIEWS_SCRIPTS)/views_timing_model.tcl > $$out/model.log 2>&1; then \
	    echo "ERROR: the model checks passed case $$case"; exit 1; fi; \
	  [ "$$(tail -n 1 $$out/model.log)" = "VIEWS_MODEL FAIL" ] \
	    || { echo "ERROR: case $$case ended without the model's FAIL verdict, see $$out/model.log"; exit 1; }; \
	  grep -q 'bad input (VIEWS_MODEL_CASE=' $$out/model.log \
	    || { echo "ERROR: case $$case never reached its bad input, see $$out/model.log"; exit 1; }; \
	  grep -E "^ERROR: .*$$expect" $$out/model.log \
	    || { echo "ERROR: case $$case failed on another check, see $$out/model.log"; grep '^ERROR' $$out/model.log; exit 1; }; \
	  echo "case $$case: the model checks fail as they must"; \
	done
