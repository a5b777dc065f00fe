# Spare cell clusters, placed from the regions of the data flow after global placement

source [file join [file dirname [info script]] spare_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cluster_width [expr { 100 * $site_width }]

# Registers of each region by instance prefix
# The database escapes the brackets of generate blocks (g_bank\[0\]).
proc spare_region_registers { block prefixes } {
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isSequential] || [string match ICG* [$master getName]] } {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach prefix $prefixes {
      if { [string first $prefix $name] == 0 } {
        lappend registers $inst
        break
      }
    }
  }
  return $registers
}

proc spare_median { values } {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
}

# Row that holds a point, for the orientation
proc spare_row_at { block y } {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $y >= [$box yMin] && $y < [$box yMax] } {
      return $row
    }
  }
  return [lindex [$block getRows] 0]
}

set report [open $::env(REPORTS_DIR)/3_3_spare_clusters.rpt w]
puts $report [format "%-10s %-7s %9s %9s %9s  %s" cluster clock registers x_um y_um anchor]
set inserted 0
foreach { cluster clock prefixes } $::greenstone_spare_clusters {
  # Anchor: the region's register nearest the median of its registers
  set registers [spare_region_registers $block $prefixes]
  if { [llength $registers] == 0 } {
    utl::error FLW 960 "Spare cluster $cluster: no register matches $prefixes."
  }
  set xs {}
  set ys {}
  foreach inst $registers {
    set box [$inst getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set median_x [spare_median $xs]
  set median_y [spare_median $ys]
  set anchor ""
  set best 0
  foreach inst $registers x $xs y $ys {
    set distance [expr { abs($x - $median_x) + abs($y - $median_y) }]
    if { $anchor == "" || $distance < $best } {
      set anchor $inst
      set best $distance
      set anchor_x $x
      set anchor_y $y
    }
  }

  # Supplies of the cluster's inputs
  set clock_port [$block findBTerm $clock]
  if { $clock_port == "NULL" || [$clock_port getNet] == "NULL" } {
    utl::error FLW 961 "Spare cluster $cluster: no clock net on $clock."
  }
  set clock_net [$clock_port getNet]
  set tie_master [$db findMaster $::greenstone_spare_tie]
  foreach tie $::greenstone_spare_ties {
    set spare_tie_net($tie) [odb::dbNet_create $block "spare_${cluster}_tie_$tie"]
    set spare_tie_inst($tie) [odb::dbInst_create $block $tie_master "spare_${cluster}_tielo_$tie"]
    [$spare_tie_inst($tie) findITerm L] connect $spare_tie_net($tie)
  }

  # Cells in rows of 100 sites (5.4 um), centred on the anchor; legalization follows
  set cells {}
  foreach tie $::greenstone_spare_ties {
    lappend cells $spare_tie_inst($tie)
  }
  foreach { kind cell count } $::greenstone_spare_kinds {
    set master [$db findMaster $cell]
    for { set index 0 } { $index < $count } { incr index } {
      set inst [odb::dbInst_create $block $master [greenstone_spare_name $cluster $kind $index]]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] != "INPUT" } {
          continue
        }
        if { [$master isSequential] && [$mterm getName] == "CLK" } {
          $iterm connect $clock_net
        } elseif { [$master isSequential] } {
          $iterm connect $spare_tie_net(flops)
        } else {
          $iterm connect $spare_tie_net(gates)
        }
      }
      lappend cells $inst
      incr inserted
    }
  }
  set total_width 0
  foreach inst $cells {
    incr total_width [[$inst getMaster] getWidth]
  }
  set rows [expr { ($total_width + $cluster_width - 1) / $cluster_width }]
  set core [$block getCoreArea]
  set left [expr { $anchor_x - $cluster_width / 2 }]
  set left [expr { [$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width }]
  set bottom [expr { $anchor_y - $rows * $row_height / 2 }]
  set bottom [expr { [$core yMin] + (($bottom - [$core yMin]) / $row_height) * $row_height }]
  set x $left
  set y $bottom
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if { $x + $width > $left + $cluster_width } {
      set x $left
      incr y $row_height
    }
    $inst setOrient [[spare_row_at $block $y] getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $width
  }

  puts $report [format "%-10s %-7s %9d %9.3f %9.3f  %s" $cluster $clock [llength $registers] \
    [expr { double($anchor_x) / $dbu }] [expr { double($anchor_y) / $dbu }] [$anchor getName]]
}
close $report

# Held from resizing, buffering and removal
# global_connect passes over dont_touch cells, so the supplies come first.
# The flops are freed for the tree builder, which must connect their clock
# pins to its leaves, and held again after it.
global_connect
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [string match spare_*_tie_* [$net getName]] } {
    $net setDoNotTouch 1
  }
}
puts "Spare cells: $inserted in [expr { [llength $::greenstone_spare_clusters] / 3 }] clusters"
