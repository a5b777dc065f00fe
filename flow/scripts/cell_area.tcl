# Cell counts and area of a synthesized block, flops counted as scan flops

proc greenstone_cell_area { block } {
  set db [[$block getChip] getDb]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create cells 0 buffers 0 flops 0 macros 0]
  set areas [dict create cells 0.0 scan 0.0 macros 0.0]

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]

    if { [$master isBlock] } {
      dict incr counts macros
      dict set areas macros [expr { [dict get $areas macros] + $area }]
      continue
    }

    dict incr counts cells
    dict set areas cells [expr { [dict get $areas cells] + $area }]

    # Each DFFHQNxN becomes an SDFHxN of the same flavour after the floorplan.
    set scan_area $area
    if { [regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.*)$} $name -> drive flavour] } {
      dict incr counts flops
      set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
      if { $scan_master == "NULL" } {
        error "no scan flop SDFHx${drive}_ASAP7_75t_${flavour} for $name"
      }
      set scan_area [expr { double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu }]
    } elseif { [regexp {^(BUF|HB)} $name] } {
      dict incr counts buffers
    }
    dict set areas scan [expr { [dict get $areas scan] + $scan_area }]
  }
  return [dict merge $counts [dict create cell_area [dict get $areas cells] \
    scan_area [dict get $areas scan] macro_area [dict get $areas macros]]]
}
