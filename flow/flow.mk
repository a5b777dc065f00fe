# Flow targets, included by the root Makefile

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK = $(FLOW_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/greenstone_pf/base
FLOW_CORES ?= 8

# The platform sets DONT_USE_CELLS after our config is read, so it is given
# here on make's command line. DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: synth floorplan place synth-count flow-clean

STAMPS = bash $(FLOW_ROOT)/scripts/flow_stamps.sh

synth:
	$(STAMPS) check $(FLOW_RESULTS)
	$(ORFS) synth
	$(STAMPS) record $(FLOW_RESULTS) synth

floorplan: synth
	$(ORFS) floorplan
	$(STAMPS) record $(FLOW_RESULTS) floorplan

place: floorplan
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	QT_QPA_PLATFORM=offscreen PLACE_IMAGE_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb \
	  PLACE_IMAGE_PNG=$(FLOW_WORK)/3_3_place_gp.png \
	  openroad -exit -no_init $(FLOW_ROOT)/flow/scripts/place_image.tcl > $(FLOW_WORK)/3_3_place_image.log 2>&1
	test -s $(FLOW_WORK)/3_3_place_gp.png
	$(STAMPS) record $(FLOW_RESULTS) place

# Trial synthesis for the walker count
SYNTH_COUNT_WALKERS = 3 4 5 6
SYNTH_COUNT_TABLE = $(FLOW_WORK)/synth_count.txt

synth-count:
	for walkers in $(SYNTH_COUNT_WALKERS); do \
	  $(ORFS) FLOW_VARIANT=walkers$$walkers VERILOG_TOP_PARAMS="WALKERS $$walkers" synth || exit 1; \
	done
	SYNTH_COUNT_WORK=$(FLOW_WORK) SYNTH_COUNT_WALKERS="$(SYNTH_COUNT_WALKERS)" \
	  openroad -exit -no_init -threads 1 $(FLOW_ROOT)/flow/scripts/synth_count.tcl > $(SYNTH_COUNT_TABLE).log
	sed -n '/^walkers/,$$p' $(SYNTH_COUNT_TABLE).log | tee $(SYNTH_COUNT_TABLE)

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/objects $(FLOW_WORK)/reports

# Floorplan and scan targets on the placed database
FLOORPLAN_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
FLOORPLAN_CONFIG ?= $(FLOW_ROOT)/flow/config.mk

.PHONY: check-floorplan check-floorplan-bad
check-floorplan:
	FLOORPLAN_ODB=$(FLOORPLAN_ODB) FLOORPLAN_CONFIG=$(FLOORPLAN_CONFIG) \
	  openroad -exit -no_init -threads 1 $(FLOW_ROOT)/scripts/check_floorplan.tcl

# The same database against settings it does not meet: the check must fail.
check-floorplan-bad:
	! FLOORPLAN_ODB=$(FLOORPLAN_ODB) FLOORPLAN_CONFIG=$(FLOW_ROOT)/tests/cases/floorplan_bad.mk \
	  openroad -exit -no_init -threads 1 $(FLOW_ROOT)/scripts/check_floorplan.tcl

# Resizer stage and its timing report
.PHONY: resize
resize: place
	$(ORFS) $(FLOW_RESULTS)/3_4_place_resized.odb
	$(ORFS) RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/resized_report.tcl run > $(FLOW_WORK)/3_4_resized_report.log 2>&1
	$(STAMPS) record $(FLOW_RESULTS) resize

# Clock tree, routing and GDS, a database saved at each stage
.PHONY: cts route final

# The shift pass rewrites the tree stage's database before ORFS copies it on.
# It runs only when the stage has no stamp, since a rewritten database is newer
# than the routing stages and ORFS would build them again.
cts: resize
	$(ORFS) $(FLOW_RESULTS)/4_1_cts.odb
	if [ ! -e $(FLOW_RESULTS)/.stamp_cts ]; then \
	  $(ORFS) RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/shift_hold.tcl run > $(FLOW_WORK)/4_1_shift_hold.log 2>&1 && \
	  test -s $(FLOW_RESULTS)/4_1_cts_shift.odb && \
	  mv $(FLOW_RESULTS)/4_1_cts_shift.odb $(FLOW_RESULTS)/4_1_cts.odb; \
	fi
	$(STAMPS) record $(FLOW_RESULTS) cts

route: cts
	$(ORFS) $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) $(FLOW_RESULTS)/5_route.odb
	$(STAMPS) record $(FLOW_RESULTS) route

# Post-route ECO: hold, slew and port buffers on the routed database
-include $(FLOW_ROOT)/flow/eco.mk
eco: route

final: eco
	$(ORFS) finish
	test -s $(FLOW_RESULTS)/6_final.odb
	test -s $(FLOW_RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen PLACE_IMAGE_ODB=$(FLOW_RESULTS)/6_final.odb \
	  PLACE_IMAGE_PNG=$(FLOW_WORK)/6_final.png \
	  openroad -exit -no_init $(FLOW_ROOT)/flow/scripts/place_image.tcl > $(FLOW_WORK)/6_final_image.log 2>&1
	test -s $(FLOW_WORK)/6_final.png
	$(STAMPS) record $(FLOW_RESULTS) final

# Clock tree by sink group on the final database, with sign-off's extraction
.PHONY: clock-report
CLOCK_REPORT_SPEF_DIR ?= $(FLOW_ROOT)/build/signoff/full/parasitics
clock-report:
	for corner in slow fast; do \
	  spef=$(CLOCK_REPORT_SPEF_DIR)/$$( [ $$corner = slow ] && echo SS || echo FF ).spef; \
	  CLOCK_REPORT_ODB=6_final.odb CLOCK_REPORT_SDC=6_final.sdc CLOCK_REPORT_SPEF=$$spef CLOCK_REPORT_CORNER=$$corner \
	    $(ORFS) RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/clock_report.tcl run > $(FLOW_WORK)/clock_report_$$corner.log 2>&1 || exit 1; \
	  sed -n '/^corner /,$$p' $(FLOW_WORK)/clock_report_$$corner.log | grep -v -e '^make' -e '^\[' | tee $(FLOW_WORK)/clock_report_$$corner.txt; \
	done
