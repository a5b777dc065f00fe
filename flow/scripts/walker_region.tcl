# Placement region for the walkers, bank arbiters, return crossbar and replay

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Centre of the history row, found by master, and the top of the SRAM row
set left ""
set right ""
set macro_top [$core yMin]
foreach inst [$block getInsts] {
  if { [$inst isBlock] } {
    set macro_top [expr { max($macro_top, [[$inst getBBox] yMax]) }]
  }
  if { [[$inst getMaster] getName] == "fakeram_256x64" } {
    set box [$inst getBBox]
    if { $left == "" || [$box xMin] < $left } { set left [$box xMin] }
    if { $right == "" || [$box xMax] > $right } { set right [$box xMax] }
  }
}
if { $left == "" } {
  utl::error FLW 921 "No history bank found for the walker region."
}
set centre [expr { ($left + $right) / 2 }]
set half_width [expr { round($::env(GREENSTONE_REGION_WIDTH) * $dbu / 2) }]
set region_bottom [expr { $macro_top + round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]

# The region is the band of rows above the banks. The global placer does not
# keep a region's members off the macros inside its box, so the box must not
# reach down over the SRAM row. It is inclusive: hold and repair buffers of
# other units may still be placed in it.
set region [odb::dbRegion_create $block walkers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr { $centre - $half_width }] $region_bottom [expr { $centre + $half_width }] [$core yMax]
set group [odb::dbGroup_create $region walkers]

set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst isBlock] || [string match {*u_bank/*} $name] } {
    continue
  }
  # Replay selects among the walkers' held results, so it sits with them and
  # only its registered candidate crosses to the filter at the east end.
  if { [string match {u_train/g_walker*} $name] || [string match {u_train/u_history/*} $name]
       || [string match {u_replay/*} $name] } {
    $group addInst $inst
    incr members
  }
}
puts [format "Walker region: %d instances in x %.1f to %.1f um, y %.1f um up" $members \
  [expr { double($centre - $half_width) / $dbu }] [expr { double($centre + $half_width) / $dbu }] \
  [expr { double($region_bottom) / $dbu }]]
if { $members == 0 } {
  utl::error FLW 922 "The walker region has no members."
}
