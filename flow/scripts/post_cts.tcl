# After the tree: spare flops on the tree, port budgets against the built tree, timing repair, then the spare flops held

source [file join [file dirname [info script]] spare_clock.tcl]
greenstone_spare_clock_attach [ord::get_db_block]

# The SDC counts port budgets from the mean clock arrival once the tree is
# built, so it is read again here. SDC_FILE is no longer set at this stage.
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $::env(GREENSTONE_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] leaf_pull.tcl]
estimate_parasitics -placement
source [file join [file dirname [info script]] skew_trim.tcl]
source $::env(GREENSTONE_SDC)
estimate_parasitics -placement

report_clock_min_period
report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns

# The leaf split moves sinks between nets, so the spare flops are held last.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
