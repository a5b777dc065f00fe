# Core utilization against the floorplan target

source [file join [file dirname [info script]] check_common.tcl]

set name UTILIZATION
set target [check_number $name UTILIZATION_TARGET 54]
set tolerance [check_number $name UTILIZATION_TOLERANCE 3]
set block [check_read_db $name [check_env $name UTILIZATION_ODB]]

# Areas by class
set area [dict create cell 0.0 tap 0.0 fill 0.0 macro 0.0]
set count [dict create cell 0 tap 0 fill 0 macro 0]
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    check_fail $name "[$inst getName] is not placed"
  }
  set class [check_cell_class $inst]
  dict set area $class [expr { [dict get $area $class] + [check_area_um2 $block [$inst getMaster]] }]
  dict incr count $class
}
if { [dict get $count cell] == 0 } {
  check_fail $name "no standard cells in the database"
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
puts [format "core %.2f x %.2f um, %.1f um2" [expr { double([$core dx]) / $dbu }] \
  [expr { double([$core dy]) / $dbu }] $core_area]
foreach class {cell tap macro fill} {
  puts [format "%-6s %6d instances %10.1f um2" $class [dict get $count $class] [dict get $area $class]]
}

# The specification sizes the core as cells plus macro area over the core, so
# macros count as used area and nothing is taken off the core. Taps are
# counted with the cells, fill and decap are not.
set used [expr { [dict get $area cell] + [dict get $area tap] + [dict get $area macro] }]
set utilization [expr { 100.0 * $used / $core_area }]
set logic_only [expr { 100.0 * ([dict get $area cell] + [dict get $area macro]) / $core_area }]
puts [format "utilization %.2f%% (cells, taps and macros over the core), %.2f%% without taps" \
  $utilization $logic_only]
puts [format "target %s%%, within %s points (the specification gives 54%% and no tolerance)" $target $tolerance]
puts [format "FIGURE utilization_pct %.2f" $utilization]

check_verdict $name [expr { abs($utilization - $target) <= $tolerance }]
