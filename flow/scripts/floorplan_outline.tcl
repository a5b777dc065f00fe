# Core and die outline from the synthesized area

source [file join [file dirname [info script]] cell_area.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

set block [ord::get_db_block]
set size [greenstone_cell_area $block]
set utilization [expr { $::env(GREENSTONE_UTILIZATION) / 100.0 }]
set aspect $::env(GREENSTONE_ASPECT)
set margin $::env(GREENSTONE_DIE_MARGIN)

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set dbu [$block getDbUnitsPerMicron]
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

# Scan flops, spare cells and the macros' LEF area at the planned utilization,
# long side east-west
set spare_area [greenstone_spare_area [ord::get_db]]
set core_area [expr { ([dict get $size scan_area] + $spare_area + [dict get $size macro_area]) / $utilization }]
set core_width [expr { ceil(sqrt($core_area * $aspect) / $site_width) * $site_width }]
set core_height [expr { ceil($core_area / $core_width / $row_height) * $row_height }]

# The macro row needs its pairs and channels, whatever the cell area.
set row_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set row_width [expr { $row_width + double([$master getWidth]) / $dbu + $::env(GREENSTONE_CHANNEL) / 2.0 }]
  }
}
if { $row_width > $core_width } {
  utl::error FLW 901 "Macro row needs [format %.1f $row_width] um, core is [format %.1f $core_width] um wide."
}

set core_right [expr { $margin + $core_width }]
set core_top [expr { $margin + $core_height }]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_right $core_top]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr { $core_right + $margin }] [expr { $core_top + $margin }]]

puts "Outline: [dict get $size cells] cells, [dict get $size flops] flops, [dict get $size macros] macros"
puts [format "Outline: cell area %.1f um2 (%.1f as scan flops), spares %.1f um2, macros %.1f um2" \
  [dict get $size cell_area] [dict get $size scan_area] $spare_area [dict get $size macro_area]]
puts [format "Outline: core %.3f x %.3f um (%.2f:1), die %s" $core_width $core_height \
  [expr { $core_width / $core_height }] $::env(DIE_AREA)]
