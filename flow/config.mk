# greenstone_pf design configuration for OpenROAD-flow-scripts (asap7)

GREENSTONE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
GREENSTONE_SCRIPTS = $(GREENSTONE_ROOT)/flow/scripts

export DESIGN_NAME = greenstone_pf
export DESIGN_NICKNAME = greenstone_pf
export PLATFORM = asap7

# Design sources
export VERILOG_FILES = $(sort $(wildcard $(GREENSTONE_ROOT)/rtl/*.sv))
export SDC_FILE = $(GREENSTONE_ROOT)/constraints/greenstone_pf_func.sdc
export GREENSTONE_SDC = $(SDC_FILE)

# SRAM macros, the kit's own views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Threshold voltages, LVT first for the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# Corners
# The SRAMs have one typical view, which stands in at both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# Synthesis maps to LVT and RVT alone, so that SLVT only comes in where timing
# repair asks for it and stays well under its 25% cap. DONT_USE_CELLS is given
# on make's command line, hence the override.
ifneq ($(filter do-yosys,$(MAKECMDGOALS)),)
override DONT_USE_CELLS += *_ASAP7_75t_SL
endif

# Floorplan
# The outline is derived from the synthesized area by the PRE_FLOORPLAN hook.
export GREENSTONE_UTILIZATION = 54
export GREENSTONE_ASPECT = 5.5
export GREENSTONE_DIE_MARGIN = 2.16
export GREENSTONE_CHANNEL = 14.4
export GREENSTONE_SCAN_CHAINS = 16
export PRE_FLOORPLAN_TCL = $(GREENSTONE_SCRIPTS)/floorplan_outline.tcl
export POST_FLOORPLAN_TCL = $(GREENSTONE_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(GREENSTONE_SCRIPTS)/macro_placement.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(GREENSTONE_SCRIPTS)/power_grid.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_IO_PLACEMENT_TCL = $(GREENSTONE_SCRIPTS)/pin_placement.tcl
export PLACE_PINS_ARGS = -exclude bottom:* -exclude right:*
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(GREENSTONE_SCRIPTS)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(GREENSTONE_SCRIPTS)/pre_detail_place.tcl
export GREENSTONE_SCAN_ORDER = $(RESULTS_DIR)/scan_chains.txt
export GREENSTONE_PLACE_REPORT = $(REPORTS_DIR)/3_3_place_checks.rpt

# Timing repair
# Without a margin, 72 of the 6,559 scan inputs miss hold after the tree and
# 4,800 more lie within 20 ps of it, so a margin of 20 ps cost 5,000 hold
# buffers on the chains alone. 5 ps covers the gap between the flow's
# parasitic estimate and extraction on those short hops, and the ECO stage
# repairs what extraction still shows.
export HOLD_SLACK_MARGIN = 5
export SKIP_CTS_REPAIR_TIMING = 1
export GREENSTONE_SHIFT_SDC = $(GREENSTONE_ROOT)/constraints/greenstone_pf_shift.sdc

# Extraction put long walker nets up to 6% over the 320 ps slew limit that
# the flow's estimate had met, so repair aims 10% below it.
export SLEW_MARGIN = 10

# Clock tree
# Our trunk would feed eight taps, with the tree builder making the leaves
# under them, but the tree builder skips every tap net (CTS-0105, a net that
# already has a clock buffer), so it builds the whole tree from the ports.
export GREENSTONE_CLOCK_TRUNK = 0
export GREENSTONE_TRUNK_CELL = BUFx12f_ASAP7_75t_L
export GREENSTONE_TRUNK_REPEAT = 60
export GREENSTONE_TREE_OFFSETS = 94 47 23.5
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export GREENSTONE_SRAM_GATE_CELL = ICGx5_ASAP7_75t_L
export GREENSTONE_REGISTER_GATE_CELL = ICGx2_ASAP7_75t_L
export GREENSTONE_REGISTER_GATES = 107
# The tree builder's dummy loads even out its branch loads. On the gated
# tree they took skew at the tree stage from 73.7 to 66.8 ps (estimated at
# SS), so they stay, and those behind a gate toggle only while it is open.
export GREENSTONE_CTS_EXTRA =
# Leaf buffers more than this from their registers move to them, and a leaf
# whose registers lie in two channels gets a second buffer (leaf_pull.tcl).
# In release_1_1 such leaves missed the 60 ps clock slew limit at TT.
export GREENSTONE_LEAF_PULL_UM = 20
# A clock gate more than this from the buffer that feeds it gets a copy of
# that buffer beside it (leaf_pull.tcl). In release_1_1 the index lookup gate
# stood 88 um from its BUFx8.
export GREENSTONE_GATE_PULL_UM = 60
# Early leaf nets of the built tree each get one buffer (post_cts.tcl)
export GREENSTONE_SKEW_TRIM_CELL = BUFx4_ASAP7_75t_L
export GREENSTONE_SKEW_TRIM_WINDOW = 50
export GREENSTONE_SRAM_GATE_CLEARANCE = 2.2
export PRE_CTS_TCL = $(GREENSTONE_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(GREENSTONE_SCRIPTS)/post_cts.tcl

# Routing
export MIN_CLK_ROUTING_LAYER = M4

# Final report
export PRE_FINAL_REPORT_TCL = $(GREENSTONE_SCRIPTS)/pre_final_report.tcl
