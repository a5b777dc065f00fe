# Share of SLVT standard cells

source [file join [file dirname [info script]] check_common.tcl]

set name SLVT
set limit [check_number $name SLVT_LIMIT 25]
set block [check_read_db $name [check_env $name SLVT_ODB]]

# Logic cells only
# Macros, taps, fill and decap are left out of both counts, which gives the
# highest share. Taps are LVT here and would dilute it.
set cells 0
set slvt 0
set skipped [dict create macro 0 tap 0 fill 0]
set masters [dict create]
foreach inst [$block getInsts] {
  set class [check_cell_class $inst]
  if { $class != "cell" } {
    dict incr skipped $class
    continue
  }
  incr cells
  set master [[$inst getMaster] getName]
  if { [string match *_ASAP7_75t_SL $master] } {
    incr slvt
    dict incr masters $master
  } elseif { ![regexp {_ASAP7_75t_[LR]$} $master] } {
    check_fail $name "cannot tell the threshold of $master ([$inst getName])"
  }
}
if { $cells == 0 } {
  check_fail $name "no standard cells in the database"
}

set share [expr { 100.0 * $slvt / $cells }]
puts "left out: [dict get $skipped macro] macros, [dict get $skipped tap] taps, [dict get $skipped fill] fill and decap"
puts [format "SLVT %d of %d standard cells, %.2f%%, limit %s%%" $slvt $cells $share $limit]
if { $slvt > 0 } {
  puts "most used SLVT masters:"
  foreach { master number } [lrange [lsort -stride 2 -index 1 -integer -decreasing $masters] 0 19] {
    puts [format "  %-28s %d" $master $number]
  }
}
puts [format "FIGURE slvt_pct %.2f" $share]

check_verdict $name [expr { $share <= $limit }]
