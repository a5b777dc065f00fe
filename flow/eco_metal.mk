# Metal-only ECO on a released database, in a flow variant of its own

ECO_METAL_BASE ?= $(FLOW_RESULTS)/6_final.odb
ECO_METAL_SDC ?= $(basename $(ECO_METAL_BASE)).sdc
ECO_METAL_PATCH ?=
ECO_METAL_VARIANT ?= metal
ECO_METAL_DISTANCE_UM ?= 70
ECO_METAL_ALLOW_BASE_CHANGE ?= 0

# The thread count is pinned so that the router repeats its result. It stays
# at 8 rather than the post-route ECO's 12 to leave cores to a flow that runs
# beside it.
ECO_METAL_CORES := 8

ECO_METAL_RESULTS = $(FLOW_WORK)/results/asap7/greenstone_pf/$(ECO_METAL_VARIANT)
ECO_METAL_LOGS = $(FLOW_WORK)/logs/asap7/greenstone_pf/$(ECO_METAL_VARIANT)
ECO_METAL_REPORTS = $(FLOW_WORK)/reports/asap7/greenstone_pf/$(ECO_METAL_VARIANT)
ECO_METAL_OBJECTS = $(FLOW_WORK)/objects/asap7/greenstone_pf/$(ECO_METAL_VARIANT)
ECO_METAL_LOG = $(FLOW_WORK)/eco_metal_$(ECO_METAL_VARIANT).log
ECO_METAL_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_METAL_VARIANT)

# One timed OpenROAD session of the variant: script, log stem, settings
eco_metal_session = $(3) /usr/bin/time -a -o $(ECO_METAL_LOG).time \
	-f "ECO_METAL session $(2) elapsed_s %e peak_kb %M exit %x" \
	$(ECO_METAL_ORFS) NUM_CORES=$(ECO_METAL_CORES) RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/$(1).tcl \
	RUN_LOG_NAME_STEM=$(2) run > /dev/null \
	|| { tail -n 30 $(ECO_METAL_LOGS)/$(2).log; exit 1; }

# Settings of a timing session: stage, mode, database, SPEF, extract (0 or 1)
eco_metal_timing = ECO_STAGE=$(1) ECO_MODE=$(2) ECO_SDC=$(FLOW_ROOT)/constraints/greenstone_pf_$(2).sdc \
	ECO_DB=$(3) ECO_SPEF=$(ECO_METAL_OBJECTS)/$(4) ECO_EXTRACT=$(5) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

# The session reads the paths under names of its own. Make hands the ones
# given on its command line down to ORFS unchanged, where a relative path
# would point into the flow's folder.
ECO_METAL_SETTINGS = ECO_MODE=metal ECO_METAL_BASE_ODB=$(abspath $(ECO_METAL_BASE)) \
	ECO_METAL_BASE_SDC=$(abspath $(ECO_METAL_SDC)) ECO_METAL_PATCH_FILE=$(abspath $(ECO_METAL_PATCH)) \
	ECO_METAL_DISTANCE_UM=$(ECO_METAL_DISTANCE_UM) ECO_METAL_ALLOW_BASE_CHANGE=$(ECO_METAL_ALLOW_BASE_CHANGE)

ECO_METAL_STEMS = 6_eco_metal_[123] 6_eco_metal_drc_[123] 6_eco_metal_before_func 6_eco_metal_before_shift \
	6_eco_metal_after_func 6_eco_metal_after_shift

# Route and check rounds
# Each round routes in a session of its own, from the base. A second
# detailed_route in the same session reuses the router's copy of the design
# from the first and misses the wiring changed in between. The check of a
# round names the nets that the next one frees, and three rounds with markers
# left stop the stage.
.PHONY: eco-metal eco-metal-views eco-metal-synth

eco-metal:
	@set -e; \
	test -n "$(ECO_METAL_PATCH)" || { echo "eco-metal: set ECO_METAL_PATCH"; exit 1; }; \
	test "$(ECO_METAL_VARIANT)" != base || { echo "eco-metal: the variant must not be base"; exit 1; }; \
	test -s $(ECO_METAL_PATCH); test -s $(ECO_METAL_BASE); test -s $(ECO_METAL_SDC); \
	rm -rf $(ECO_METAL_RESULTS) $(ECO_METAL_LOGS) $(ECO_METAL_REPORTS) $(ECO_METAL_OBJECTS); \
	mkdir -p $(ECO_METAL_RESULTS) $(ECO_METAL_LOGS) $(ECO_METAL_OBJECTS); \
	rm -f $(ECO_METAL_LOG) $(ECO_METAL_LOG).time; \
	echo "eco-metal: patch $(ECO_METAL_PATCH) on $(ECO_METAL_BASE)"; \
	for round in 1 2 3; do \
	  $(call eco_metal_session,eco_metal,6_eco_metal_$$round,$(ECO_METAL_SETTINGS)); \
	  $(call eco_metal_session,eco_metal_drc,6_eco_metal_drc_$$round,); \
	  if grep -q '^ECO_METAL drc_markers 0 ' $(ECO_METAL_LOGS)/6_eco_metal_drc_$$round.log; then break; fi; \
	  test $$round -lt 3 || { echo "eco-metal: design rule markers remain after 3 rounds"; exit 1; }; \
	done; \
	echo "eco-metal: final report and GDS"; \
	/usr/bin/time -a -o $(ECO_METAL_LOG).time -f "ECO_METAL finish elapsed_s %e peak_kb %M exit %x" \
	  $(ECO_METAL_ORFS) NUM_CORES=$(ECO_METAL_CORES) do-6_report do-gds > $(ECO_METAL_LOGS)/6_eco_metal_finish.log 2>&1 \
	  || { tail -n 30 $(ECO_METAL_LOGS)/6_eco_metal_finish.log; exit 1; }; \
	cp $(ECO_METAL_SDC) $(ECO_METAL_RESULTS)/6_final.sdc; \
	for suffix in odb gds v spef sdc; do test -s $(ECO_METAL_RESULTS)/6_final.$$suffix; done; \
	echo "eco-metal: timing before and after"; \
	$(call eco_metal_session,eco_report,6_eco_metal_before_func,$(call eco_metal_timing,before,func,$(abspath $(ECO_METAL_BASE)),before.spef,1)); \
	$(call eco_metal_session,eco_report,6_eco_metal_before_shift,$(call eco_metal_timing,before,shift,$(abspath $(ECO_METAL_BASE)),before.spef,0)); \
	$(call eco_metal_session,eco_report,6_eco_metal_after_func,$(call eco_metal_timing,after,func,$(ECO_METAL_RESULTS)/6_final.odb,after.spef,1)); \
	$(call eco_metal_session,eco_report,6_eco_metal_after_shift,$(call eco_metal_timing,after,shift,$(ECO_METAL_RESULTS)/6_final.odb,after.spef,0)); \
	for stem in $(ECO_METAL_STEMS); do grep -h -e '^ECO_METAL ' -e '^ECO ' $(ECO_METAL_LOGS)/$$stem.log; done > $(ECO_METAL_LOG); \
	cat $(ECO_METAL_LOG).time >> $(ECO_METAL_LOG); rm -f $(ECO_METAL_LOG).time; \
	grep -E '^ECO_METAL (spares_used|nets_rerouted|nets_to_free|wire_length_um|router_violations|drc_markers|other_nets_rewired|base_cells|BASE)|^ECO [a-z]+ [a-z]+ (SS|FF) (hold|setup)_ps|elapsed_s' $(ECO_METAL_LOG)

eco-metal-views:
	$(MAKE) --no-print-directory views VIEWS_RESULTS=$(ECO_METAL_RESULTS) \
	  VIEWS_DIR=$(FLOW_ROOT)/build/views_$(ECO_METAL_VARIANT)

# Netlist of the patched RTL, for the equivalence check of the sign-off
eco-metal-synth:
	$(ORFS) FLOW_VARIANT=$(ECO_METAL_VARIANT)_synth synth
	test -s $(FLOW_WORK)/results/asap7/greenstone_pf/$(ECO_METAL_VARIANT)_synth/1_2_yosys.v
