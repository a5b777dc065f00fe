# Post-route ECO, between route and final

# The result goes back into 5_route.odb, newer than 5_3_fillcell.odb, so that
# finish takes it and ORFS does not rebuild route. The routed input is kept as
# 5_route_pre_eco.odb. The stage's stamp holds the hash of its inputs and of
# the database it wrote, which tells a fresh route from our own output.

# The thread count is pinned so that the router repeats its result.
ECO_CORES := 12

# The ECO's extraction read hold within about 1 ps of sign-off's on route_w6u.
# The margin covers a top's flat timing, which reads hold inside a block up to
# 6 ps worse than the block alone.
ECO_HOLD_MARGIN := 6

# Three quarters of the SRAM clock pin's 320 ps limit
ECO_CLOCK_GATE_SLEW := 240
ECO_PORT_BUFFER := BUFx4_ASAP7_75t_R

ECO_OBJECTS = $(FLOW_WORK)/objects/asap7/greenstone_pf/base
ECO_LOGS = $(FLOW_WORK)/logs/asap7/greenstone_pf/base
ECO_LOG = $(FLOW_WORK)/5_4_eco.log
ECO_INPUTS = $(FLOW_ROOT)/flow/eco.mk $(sort $(wildcard $(FLOW_ROOT)/flow/scripts/eco_*.tcl)) \
	$(FLOW_ROOT)/constraints/greenstone_pf_func.sdc $(FLOW_ROOT)/constraints/greenstone_pf_shift.sdc

# One OpenROAD session: script, log stem, mode, database, SPEF, extract (0 or 1),
# stage label, output database
eco_session = ECO_MODE=$(3) ECO_SDC=$(FLOW_ROOT)/constraints/greenstone_pf_$(3).sdc \
	ECO_DB=$(FLOW_RESULTS)/$(4) ECO_SPEF=$(ECO_OBJECTS)/$(5) ECO_EXTRACT=$(6) \
	ECO_STAGE=$(7) ECO_OUTPUT=$(FLOW_RESULTS)/$(8) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CLOCK_GATE_SLEW=$(ECO_CLOCK_GATE_SLEW) \
	ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) \
	/usr/bin/time -a -o $(ECO_LOG).time -f "ECO session $(2) elapsed_s %e peak_kb %M exit %x" \
	$(ORFS) NUM_CORES=$(ECO_CORES) RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/$(1).tcl \
	RUN_LOG_NAME_STEM=$(2) run > /dev/null \
	|| { tail -n 30 $(ECO_LOGS)/$(2).log; exit 1; }

ECO_STEMS = 5_4_eco_before_func 5_4_eco_before_shift 5_4_eco_func 5_4_eco_func_shift \
	5_4_eco_shift 5_4_eco_after_func 5_4_eco_after_shift

.PHONY: eco
eco:
	@set -e; cd $(FLOW_RESULTS); \
	test -s 5_route.odb; test -s .stamp_route; \
	inputs=$$(cat .stamp_route $(ECO_INPUTS) | sha256sum | cut -d' ' -f1); \
	current=$$(sha256sum < 5_route.odb | cut -d' ' -f1); \
	if [ -e .stamp_eco ] && [ "$$(sed -n 2p .stamp_eco)" = "$$current" ]; then \
	  if [ "$$(sed -n 1p .stamp_eco)" = "$$inputs" ]; then echo "eco: unchanged"; exit 0; fi; \
	  test -s 5_route_pre_eco.odb; \
	else \
	  cp -p 5_route.odb 5_route_pre_eco.odb; \
	fi; \
	rm -f 5_4_eco*.odb $(ECO_LOG) $(ECO_LOG).time; \
	mkdir -p $(ECO_OBJECTS); \
	echo "eco: timing before"; \
	$(call eco_session,eco_report,5_4_eco_before_func,func,5_route_pre_eco.odb,5_4_eco_pre.spef,1,before,); \
	$(call eco_session,eco_report,5_4_eco_before_shift,shift,5_route_pre_eco.odb,5_4_eco_pre.spef,0,before,); \
	echo "eco: functional pass"; \
	$(call eco_session,eco_func,5_4_eco_func,func,5_route_pre_eco.odb,5_4_eco_pre.spef,0,,5_4_eco_func.odb); \
	$(call eco_session,eco_report,5_4_eco_func_shift,shift,5_4_eco_func.odb,5_4_eco_func.spef,1,functional,); \
	echo "eco: shift pass and routing"; \
	$(call eco_session,eco_shift,5_4_eco_shift,shift,5_4_eco_func.odb,5_4_eco_func.spef,0,,5_4_eco.odb); \
	echo "eco: timing after"; \
	$(call eco_session,eco_report,5_4_eco_after_func,func,5_4_eco.odb,5_4_eco_after.spef,1,after,); \
	$(call eco_session,eco_report,5_4_eco_after_shift,shift,5_4_eco.odb,5_4_eco_after.spef,0,after,); \
	for stem in $(ECO_STEMS); do grep -h '^ECO ' $(ECO_LOGS)/$$stem.log; done > $(ECO_LOG); \
	cat $(ECO_LOG).time >> $(ECO_LOG); rm -f $(ECO_LOG).time; \
	mv 5_4_eco.odb 5_route.odb; \
	{ echo "$$inputs"; sha256sum < 5_route.odb | cut -d' ' -f1; } > .stamp_eco; \
	grep -E ' (hold_ps|slew_violations|capacitance_violations)|router_violations|nets_rerouted' $(ECO_LOG)
