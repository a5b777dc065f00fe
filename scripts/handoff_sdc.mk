# Hand-off SDC of each mode and its check against sign-off

HANDOFF_SDC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_DIR ?= $(HANDOFF_SDC_ROOT)/build/views
HANDOFF_SDC_RESULTS ?= $(or $(FLOW_RESULTS),$(HANDOFF_SDC_ROOT)/build/flow/results/asap7/greenstone_pf/base)
HANDOFF_SDC_ODB ?= $(or $(VIEWS_ODB),$(HANDOFF_SDC_RESULTS)/6_final.odb)
HANDOFF_SDC_NETLIST ?= $(VIEWS_DIR)/greenstone_pf.v
HANDOFF_SDC_SPEF ?= $(VIEWS_DIR)/greenstone_pf_nominal.spef
HANDOFF_SDC_MODES ?= func shift
HANDOFF_SDC_THREADS ?= 4
HANDOFF_SDC_TOLERANCE_PS ?= 1
HANDOFF_SDC_SCRIPTS = $(HANDOFF_SDC_ROOT)/scripts/views
HANDOFF_SDC_CASES = $(HANDOFF_SDC_ROOT)/tests/cases

# Kit Liberty, as the flow reads it, and the SRAMs' typical views
HANDOFF_SDC_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_SDC_SRAM_LIBS = $(HANDOFF_SDC_PLATFORM)/lib/NLDM/fakeram7_256x32.lib $(HANDOFF_SDC_PLATFORM)/lib/NLDM/fakeram_256x64.lib
handoff_sdc_print = $(shell $(MAKE) --no-print-directory -s -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(HANDOFF_SDC_ROOT)/flow/config.mk print-$(1) | sed -n 's/^$(1): //p')
HANDOFF_SDC_KIT = VIEWS_SS_LIBS="$(call handoff_sdc_print,WC_NLDM_LIB_FILES) $(HANDOFF_SDC_SRAM_LIBS)" \
	VIEWS_FF_LIBS="$(call handoff_sdc_print,BC_NLDM_LIB_FILES) $(HANDOFF_SDC_SRAM_LIBS)"
HANDOFF_SDC_CHECK_SETTINGS = HANDOFF_SDC_NETLIST=$(HANDOFF_SDC_NETLIST) HANDOFF_SDC_SPEF=$(HANDOFF_SDC_SPEF) \
	HANDOFF_SDC_ODB=$(HANDOFF_SDC_ODB) HANDOFF_SDC_MODES="$(HANDOFF_SDC_MODES)" \
	HANDOFF_SDC_THREADS=$(HANDOFF_SDC_THREADS) HANDOFF_SDC_TOLERANCE_PS=$(HANDOFF_SDC_TOLERANCE_PS)
HANDOFF_SDC_BAD_DIR = $(VIEWS_DIR)/handoff_sdc_bad

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-check-bad

handoff-sdc:
	@env VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(HANDOFF_SDC_ODB) VIEWS_SPEF=$(HANDOFF_SDC_SPEF) \
	  VIEWS_MODES="$(HANDOFF_SDC_MODES)" VIEWS_THREADS=$(HANDOFF_SDC_THREADS) $(HANDOFF_SDC_KIT) \
	  tclsh $(HANDOFF_SDC_SCRIPTS)/handoff_sdc.tcl

handoff-sdc-check:
	@env $(HANDOFF_SDC_CHECK_SETTINGS) $(HANDOFF_SDC_KIT) HANDOFF_SDC_DIR=$(VIEWS_DIR) \
	  HANDOFF_SDC_CHECK_OUT=$(VIEWS_DIR)/handoff_sdc_check bash $(HANDOFF_SDC_SCRIPTS)/handoff_sdc_check.sh

# The hand-off SDCs without their reference pins, so that the port budgets
# count from the clock ports: the check must fail on its figures.
handoff-sdc-check-bad:
	@mkdir -p $(HANDOFF_SDC_BAD_DIR)
	@for mode in $(HANDOFF_SDC_MODES); do \
	  test -s $(VIEWS_DIR)/greenstone_pf_$$mode.sdc || { echo "no greenstone_pf_$$mode.sdc: run make handoff-sdc first"; exit 1; }; \
	  sed -f $(HANDOFF_SDC_CASES)/handoff_sdc_no_reference.sed $(VIEWS_DIR)/greenstone_pf_$$mode.sdc \
	    > $(HANDOFF_SDC_BAD_DIR)/greenstone_pf_$$mode.sdc; \
	  if grep -q -e '-reference_pin' $(HANDOFF_SDC_BAD_DIR)/greenstone_pf_$$mode.sdc; then \
	    echo "handoff_sdc_no_reference.sed left a reference pin in greenstone_pf_$$mode.sdc"; exit 1; fi; \
	done
	@! env $(HANDOFF_SDC_CHECK_SETTINGS) $(HANDOFF_SDC_KIT) HANDOFF_SDC_DIR=$(HANDOFF_SDC_BAD_DIR) \
	  HANDOFF_SDC_CHECK_OUT=$(HANDOFF_SDC_BAD_DIR)/check bash $(HANDOFF_SDC_SCRIPTS)/handoff_sdc_check.sh
	grep -q 'differs by' $(HANDOFF_SDC_BAD_DIR)/check/comparison.txt
	! grep -E 'ERROR|missing|cannot read|side only|objects in the netlist' $(HANDOFF_SDC_BAD_DIR)/check/comparison.txt
