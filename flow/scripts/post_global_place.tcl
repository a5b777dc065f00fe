# After global placement: scan chains, spare cells, the placement checks, then the report

set hook_dir [file dirname [info script]]
source [file join $hook_dir scan_stitch.tcl]
source [file join $hook_dir spare_insert.tcl]

# Port and repair buffers added by placement join the supplies here.
global_connect
estimate_parasitics -placement
source [file join $hook_dir place_checks.tcl]
source [file join $hook_dir place_report.tcl]
