# Layout checks of our own: clk_l2 skew, utilization, SLVT share, spare distances, IR drop at each bump offset

LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LAYOUT_WORK = $(LAYOUT_ROOT)/build/layoutcheck
LAYOUT_CASES = $(LAYOUT_ROOT)/tests/cases
LAYOUT_RESULTS = $(LAYOUT_ROOT)/build/flow/results/asap7/greenstone_pf/base
LAYOUT_ODB ?= $(LAYOUT_RESULTS)/6_final.odb
LAYOUT_THREADS ?= 4
LAYOUT_PLATFORM = $(FLOW_HOME)/platforms/asap7

# Liberty lists of the flow's corners, as ORFS builds them from our config
LAYOUT_ORFS_PRINT = $(MAKE) --no-print-directory -s -C $(FLOW_HOME) DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/config.mk
LAYOUT_SLOW_LIBS ?= $(shell $(LAYOUT_ORFS_PRINT) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
LAYOUT_FAST_LIBS ?= $(shell $(LAYOUT_ORFS_PRINT) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')

# Skew
SKEW_ODB ?= $(LAYOUT_ODB)
SKEW_SPEF ?= $(wildcard $(basename $(SKEW_ODB)).spef)
SKEW_SDC ?= $(LAYOUT_ROOT)/constraints/greenstone_pf_func.sdc
SKEW_LIMIT_PS ?= 80
SKEW_SETTINGS = SKEW_ODB=$(SKEW_ODB) SKEW_SPEF=$(SKEW_SPEF) SKEW_SDC=$(SKEW_SDC) \
	SKEW_SET_RC=$(LAYOUT_PLATFORM)/setRC.tcl SKEW_RCX_RULES=$(LAYOUT_PLATFORM)/rcx_patterns.rules \
	SKEW_LIMIT_PS=$(SKEW_LIMIT_PS)

# Utilization and SLVT
UTILIZATION_ODB ?= $(LAYOUT_ODB)
UTILIZATION_TARGET ?= 54
UTILIZATION_TOLERANCE ?= 3
SLVT_ODB ?= $(LAYOUT_ODB)
SLVT_LIMIT ?= 25

# Spare cells
SPARES_ODB ?= $(LAYOUT_ODB)
SPARES_DISTANCE_UM ?= 70

# IR drop
# 0.63 V is the SS supply, the corner of the power run.
IR_ODB ?= $(LAYOUT_ODB)
IR_INSTANCE_POWER ?= $(LAYOUT_ROOT)/build/signoff/full/power/instances.tsv
IR_SUPPLY ?= 0.63
IR_SETTINGS = IR_ODB=$(IR_ODB) IR_INSTANCE_POWER=$(IR_INSTANCE_POWER) IR_SUPPLY=$(IR_SUPPLY) \
	IR_LIMITS=$(LAYOUT_ROOT)/signoff/greenstone_pf.limits.toml \
	IR_RCX_RULES=$(LAYOUT_PLATFORM)/rcx_patterns.rules \
	IR_BUMP_PITCH=50 IR_BUMP_SIZE=16 IR_BUMP_LAYER=M9 IR_OFFSETS_X="0 25 50 75" IR_OFFSETS_Y="0 25"

# One session of a check script: $(1) log name, $(2) script, $(3) verdict
# name, $(4) settings, $(5) PASS or FAIL as the expected verdict. An expected
# FAIL must come from the measured figure, so an ERROR line spoils it.
define layout_run
	@mkdir -p $(LAYOUT_WORK)
	@echo "== $(1)"
	@env $(4) openroad -exit -no_init -threads $(LAYOUT_THREADS) $(LAYOUT_ROOT)/scripts/$(2) \
	  > $(LAYOUT_WORK)/$(1).log 2>&1; status=$$?; \
	grep -E '^(corner|database|parasitics|sinks|latency|SRAM|clock gates|earliest|latest|skew|core|cell|tap|macro|fill|utilization|target|left out|most|SLVT|limit|grid|power|die|offset|worst|unfed|picture|registers|ties|spares|cluster|edited|FIGURE|ERROR)|^  | (PASS|FAIL)$$' \
	  $(LAYOUT_WORK)/$(1).log | grep -v -e '^\[' -e '^  DFFHQN' ; \
	verdict=$$(tail -n 1 $(LAYOUT_WORK)/$(1).log); \
	if [ "$(5)" = PASS ]; then \
	  [ $$status -eq 0 ] && [ "$$verdict" = "$(3) PASS" ]; \
	else \
	  [ $$status -ne 0 ] && [ "$$verdict" = "$(3) FAIL" ] && ! grep -q '^ERROR:' $(LAYOUT_WORK)/$(1).log \
	    || { echo "$(1): expected the check to fail on its figure"; false; }; \
	fi
endef

.PHONY: layout-checks skew skew-ss skew-ff utilization slvt ir-offsets skew-bad utilization-bad slvt-bad ir-offsets-bad check-spares check-spares-bad

layout-checks: skew utilization slvt ir-offsets

skew: skew-ss skew-ff

skew-ss:
	$(call layout_run,skew_ss,check_skew.tcl,SKEW,$(SKEW_SETTINGS) SKEW_CORNER=SS SKEW_LIBS="$(LAYOUT_SLOW_LIBS)",PASS)

skew-ff:
	$(call layout_run,skew_ff,check_skew.tcl,SKEW,$(SKEW_SETTINGS) SKEW_CORNER=FF SKEW_LIBS="$(LAYOUT_FAST_LIBS)",PASS)

utilization:
	$(call layout_run,utilization,check_utilization.tcl,UTILIZATION,UTILIZATION_ODB=$(UTILIZATION_ODB) UTILIZATION_TARGET=$(UTILIZATION_TARGET) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE),PASS)

slvt:
	$(call layout_run,slvt,check_slvt.tcl,SLVT,SLVT_ODB=$(SLVT_ODB) SLVT_LIMIT=$(SLVT_LIMIT),PASS)

ir-offsets:
	$(call layout_run,ir_offsets,check_ir_offsets.tcl,IR_OFFSETS,$(IR_SETTINGS) IR_OUT=$(LAYOUT_WORK)/ir_offsets IR_MAP_PNG=$(LAYOUT_WORK)/ir_offsets/worst.png,PASS)

check-spares:
	$(call layout_run,spares,check_spares.tcl,SPARES,SPARES_ODB=$(SPARES_ODB) SPARES_DISTANCE_UM=$(SPARES_DISTANCE_UM),PASS)

# Bad cases
skew-bad:
	$(call layout_run,skew_bad,check_skew.tcl,SKEW,$(SKEW_SETTINGS) SKEW_CORNER=SS SKEW_LIBS="$(LAYOUT_SLOW_LIBS)" $(shell grep -v '^#' $(LAYOUT_CASES)/skew_tight_limit.env),FAIL)

utilization-bad:
	$(call layout_run,utilization_bad,check_utilization.tcl,UTILIZATION,UTILIZATION_ODB=$(UTILIZATION_ODB) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) $(shell grep -v '^#' $(LAYOUT_CASES)/utilization_wrong_target.env),FAIL)

slvt-bad:
	@mkdir -p $(LAYOUT_WORK)
	SLVT_CASE_IN=$(SLVT_ODB) SLVT_CASE_OUT=$(LAYOUT_WORK)/slvt_swapped.odb \
	  openroad -exit -no_init -threads $(LAYOUT_THREADS) $(LAYOUT_CASES)/slvt_swapped.tcl > $(LAYOUT_WORK)/slvt_swapped.log 2>&1
	$(call layout_run,slvt_bad,check_slvt.tcl,SLVT,SLVT_ODB=$(LAYOUT_WORK)/slvt_swapped.odb SLVT_LIMIT=$(SLVT_LIMIT),FAIL)

ir-offsets-bad:
	$(call layout_run,ir_offsets_bad_limit,check_ir_offsets.tcl,IR_OFFSETS,$(IR_SETTINGS) IR_OUT=$(LAYOUT_WORK)/ir_offsets_bad_limit $(shell grep -v '^#' $(LAYOUT_CASES)/ir_tight_limit.env),FAIL)
	$(call layout_run,ir_offsets_bad_bumps,check_ir_offsets.tcl,IR_OFFSETS,$(IR_SETTINGS) IR_OUT=$(LAYOUT_WORK)/ir_offsets_bad_bumps $(shell grep -v '^#' $(LAYOUT_CASES)/ir_sparse_bumps.env),FAIL)

check-spares-bad:
	$(call layout_run,spares_bad_limit,check_spares.tcl,SPARES,SPARES_ODB=$(SPARES_ODB) $(shell grep -v '^#' $(LAYOUT_CASES)/spares_tight_limit.env),FAIL)
	$(call layout_run,spares_bad_removed,check_spares.tcl,SPARES,SPARES_ODB=$(SPARES_ODB) SPARES_DISTANCE_UM=$(SPARES_DISTANCE_UM) SPARES_EDIT=$(LAYOUT_CASES)/spares_removed.tcl,FAIL)

# Sign-off IR sources at the worst offset of the last ir-offsets run
.PHONY: ir-sources
ir-sources:
	python3 $(LAYOUT_ROOT)/scripts/ir_sources.py $(LAYOUT_WORK)/ir_offsets $(LAYOUT_ROOT)/signoff/greenstone_pf.toml
