# Pin sides: L2 ports north, everything else west, nothing south or east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Index and history extents along the row, found by master
foreach master {fakeram7_256x32 fakeram_256x64} {
  set extent($master) {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master } {
      set box [$inst getBBox]
      lappend extent($master) [$box xMin] [$box xMax]
    }
  }
  if { $extent($master) == {} } {
    utl::error FLW 931 "No $master placed, so the pin regions are unknown."
  }
  set extent($master) [lsort -integer $extent($master)]
}
set index_left [expr { double([lindex $extent(fakeram7_256x32) 0]) / $dbu }]
set index_right [expr { double([lindex $extent(fakeram7_256x32) end]) / $dbu }]
set history_right [expr { double([lindex $extent(fakeram_256x64) end]) / $dbu }]
set die_right [expr { double([$die xMax]) / $dbu }]

# Ports by name
set training {}
set prefetch {}
set west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  if { [string match trn_* $name] } {
    lappend training $name
  } elseif { [string match pf_* $name] } {
    lappend prefetch $name
  } else {
    lappend west $name
  }
}

# Training port over the intake and index ways, prefetch port over the issue queue
set_io_pin_constraint -pin_names $training -region [format "top:%.3f-%.3f" $index_left $index_right]
set_io_pin_constraint -pin_names $prefetch -region [format "top:%.3f-%.3f" $history_right [expr { $die_right - 1.0 }]]
set_io_pin_constraint -pin_names $west -region left:*
puts "Pins: [llength $training] training, [llength $prefetch] prefetch, [llength $west] west"
