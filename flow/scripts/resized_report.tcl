# Placed timing after the resizer, with the placement report's own tables
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_4_place_resized.odb 2_floorplan.sdc
estimate_parasitics -placement
set ::env(GREENSTONE_PLACE_REPORT) $::env(REPORTS_DIR)/3_4_place_resized_checks.rpt
source [file join [file dirname [info script]] place_report.tcl]
