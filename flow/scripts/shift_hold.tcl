# Hold repair on the shift constraints, after the functional repair of the tree stage

# OpenSTA holds one SDC at a time, so this pass runs in a session of its own
# on the tree stage's database, with the shift SDC alone.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
source $::env(GREENSTONE_SHIFT_SDC)
# The shift SDC holds scan_en at 1, and OpenSTA then passes no clock edge
# through a clock gate, whose SE pin it drives. Freed, the registers behind
# the gates are timed, on their scan inputs as on their functional ones.
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

report_worst_slack -min
report_tns -min

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -min
report_worst_slack -max

write_db $::env(RESULTS_DIR)/4_1_cts_shift.odb
