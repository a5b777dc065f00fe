# SRAM row along the south core edge, index ways west, history banks east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set site_width [expr { double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu }]
set channel $::env(GREENSTONE_CHANNEL)

# Macros by master, in name order
set index_ways {}
set history_banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x32 { lappend index_ways $inst }
    fakeram_256x64 { lappend history_banks $inst }
  }
}
set index_ways [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $index_ways]
set history_banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $history_banks]
if { [llength $index_ways] != 4 || [llength $history_banks] != 8 } {
  utl::error FLW 911 "Expected 4 index ways and 8 history banks, found [llength $index_ways] and [llength $history_banks]."
}

# Row width, and the west end sized by the share of the bridge and registers
set row_width [expr { 6 * $channel }]
foreach inst [concat $index_ways $history_banks] {
  set row_width [expr { $row_width + double([[$inst getMaster] getWidth]) / $dbu }]
}
set west_area 0.0
set east_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [regexp {^(u_ahb_slave|u_ahb_target|u_registers|u_l2_reset)/} [$inst getName]] } {
    set west_area [expr { $west_area + $area }]
  } elseif { [regexp {^(u_replay|u_filter|u_issue_queue)/} [$inst getName]] } {
    set east_area [expr { $east_area + $area }]
  }
}
set spare [expr { $core_right - $core_left - $row_width }]
set west_end [expr { $spare * $west_area / ($west_area + $east_area) }]
puts [format "Macro row: %.1f um of macros and channels, %.1f um west end, %.1f um east end" \
  $row_width $west_end [expr { $spare - $west_end }]]

# Mirrored pairs: the first of a pair is flipped (MY) so that its pins face
# east, across the channel, towards the pins of the second (R0). Pinless edges
# of neighbouring pairs abut.
set x [expr { $core_left + $west_end }]
set position 0
foreach inst [concat $index_ways $history_banks] {
  set x [expr { $core_left + ceil(($x - $core_left) / $site_width - 1e-6) * $site_width }]
  set width [expr { double([[$inst getMaster] getWidth]) / $dbu }]
  if { $position % 2 == 0 } {
    set orientation MY
  } else {
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orientation
  set x [expr { $x + $width }]
  if { $position % 2 == 0 } {
    set x [expr { $x + $channel }]
  }
  incr position
}

# Half-density blockages keep room for pin access and hold buffers in each channel
set position 0
foreach inst [concat $index_ways $history_banks] {
  if { $position % 2 == 0 } {
    set box [$inst getBBox]
    set next [[lindex [concat $index_ways $history_banks] [expr { $position + 1 }]] getBBox]
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [$next xMin] [$box yMax]]
    $blockage setMaxDensity 50
  }
  incr position
}
