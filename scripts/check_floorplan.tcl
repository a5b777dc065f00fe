# Floorplan and scan targets on a placed database and the flow's settings (make check-floorplan)

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow scripts scan_common.tcl]

set failures {}
proc miss { message } {
  global failures
  lappend failures $message
  puts "MISS: $message"
}

# Settings from the flow's configuration, the last assignment of each
set settings [dict create]
set config [open $::env(FLOORPLAN_CONFIG) r]
while { [gets $config line] >= 0 } {
  if { [regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config
foreach name {GREENSTONE_UTILIZATION GREENSTONE_CHANNEL GREENSTONE_SCAN_CHAINS MAX_ROUTING_LAYER} {
  if { ![dict exists $settings $name] } {
    puts "ERROR: $name is not set in $::env(FLOORPLAN_CONFIG)"
    exit 2
  }
}

read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

# Outline: 5:1 to 6:1, long side east-west
set width [um [$core dx]]
set height [um [$core dy]]
set aspect [expr { $width / $height }]
puts [format "core %.1f x %.1f um, aspect %.2f:1" $width $height $aspect]
if { $aspect < 5.0 || $aspect > 6.0 } {
  miss [format "aspect %.2f:1 is outside 5:1 to 6:1 (east-west long side)" $aspect]
}

# Utilization of cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr { $used + [um [$master getWidth]] * [um [$master getHeight]] }]
}
set utilization [expr { 100.0 * $used / ($width * $height) }]
set target [dict get $settings GREENSTONE_UTILIZATION]
puts [format "utilization %.1f%%, target %s%%" $utilization $target]
if { abs($utilization - $target) > 3.0 } {
  miss [format "utilization %.1f%% is more than 3 points from %s%%" $utilization $target]
}

# Macros: one row on the south edge, index ways west, mirrored pairs
set macros {}
foreach inst [$block getInsts] {
  if { [$inst isBlock] } {
    lappend macros [list $inst [[$inst getBBox] xMin]]
  }
}
set macros [lmap entry [lsort -integer -index 1 $macros] { lindex $entry 0 }]
if { [llength $macros] != 12 } {
  miss "[llength $macros] macros instead of 12"
}
set position 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [$box yMin] != [$core yMin] } {
    miss [format "%s is not flush with the south core edge (%.3f um above it)" $name [um [expr { [$box yMin] - [$core yMin] }]]]
  }
  set expected [expr { $position < 4 ? "fakeram7_256x32" : "fakeram_256x64" }]
  if { $master != $expected } {
    miss "position $position west to east holds $master, planned $expected"
  }

  # The first of a pair has its pins east (MY), the second west (R0).
  set orientation [$inst getOrient]
  if { $position % 2 == 0 } {
    if { $orientation != "MY" } {
      miss "$name is $orientation, planned MY with its pins facing east"
    }
    set partner [lindex $macros [expr { $position + 1 }]]
    if { $partner != "" } {
      set channel [um [expr { [[$partner getBBox] xMin] - [$box xMax] }]]
      set planned [expr { max(14.0, [dict get $settings GREENSTONE_CHANNEL] - 0.5) }]
      if { $channel < $planned } {
        miss [format "channel between %s and %s is %.2f um, under %.2f um" $name [$partner getName] $channel $planned]
      }
    }
  } elseif { $orientation != "R0" } {
    miss "$name is $orientation, planned R0 with its pins facing west"
  }
  incr position
}

# Pins: L2 ports north, the rest west, none south or east
set index_ways [lrange $macros 0 3]
set index_left [[[lindex $index_ways 0] getBBox] xMin]
set index_right [[[lindex $index_ways end] getBBox] xMax]
set history_right [[[lindex $macros end] getBBox] xMax]
set top_layer [$tech findLayer [dict get $settings MAX_ROUTING_LAYER]]
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    miss "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  if { $top_layer != "NULL" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel] } {
    miss "pin $name is on [$layer getName], above [dict get $settings MAX_ROUTING_LAYER]"
  }
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { [$box yMin] <= [$die yMin] } {
    set side south
  } elseif { [$box xMax] >= [$die xMax] } {
    set side east
  } elseif { [$box yMax] >= [$die yMax] } {
    set side north
  } elseif { [$box xMin] <= [$die xMin] } {
    set side west
  } else {
    set side inside
  }
  if { [string match trn_* $name] } {
    if { $side != "north" || $x < $index_left || $x > $index_right } {
      miss "pin $name is on the $side side, planned north over the index ways"
    }
  } elseif { [string match pf_* $name] } {
    if { $side != "north" || $x < $history_right } {
      miss "pin $name is on the $side side, planned north over the issue queue"
    }
  } elseif { $side != "west" } {
    miss "pin $name is on the $side side, planned west"
  }
}

# Routing layers: M7 for signals, nothing above it on a signal net
if { [dict get $settings MAX_ROUTING_LAYER] != "M7" } {
  miss "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], planned M7"
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL" } {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if { [$shape isVia] } {
      continue
    }
    if { $top_layer != "NULL" && [[$shape getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel] } {
      miss "net [$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}

# Scan chains: scan_in[i] through SI and QN to scan_out[i], one clock each
set chain_count [dict get $settings GREENSTONE_SCAN_CHAINS]
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
# Port and hold buffers may stand between one chain element and the next.
# The chain's next net through buffers. A flop's QN may also drive
# functional buffers, so every buffer branch is searched for the one that
# reaches a scan input or the chain's scan_out.
proc through_buffers { net chain { depth 0 } } {
  if { $net == "NULL" || $depth > 16 } {
    return "NULL"
  }
  if { [lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] "scan_out\[$chain\]"] >= 0 } {
    return $net
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "SI" } {
      return $net
    }
    if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
      lappend buffers [$iterm getInst]
    }
  }
  if { [llength $buffers] == 0 } {
    return $net
  }
  foreach buffer $buffers {
    set found [through_buffers [[$buffer findITerm Y] getNet] $chain [expr { $depth + 1 }]]
    if { $found != "NULL" && ([lsearch -exact [lmap bterm [$found getBTerms] { $bterm getName }] "scan_out\[$chain\]"] >= 0
         || [lsearch -exact [lmap iterm [$found getITerms] { [$iterm getMTerm] getName }] SI] >= 0) } {
      return $found
    }
  }
  return $net
}

set first [$block findBTerm "scan_in\[0\]"]
set stitched [expr { $first != "NULL" && [$first getNet] != "NULL" && [llength [[$first getNet] getITerms]] > 0 }]
if { !$stitched } {
  puts "scan chains: not stitched yet, $scan_flops scan flops"
} else {
  set chained 0
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set clocks {}
    set length 0
    set last ""
    while { $net != "NULL" && $length <= $scan_flops } {
      set net [through_buffers $net $chain]
      if { $net == "NULL" } {
        miss "chain $chain breaks at a buffer after $length flops"
        break
      }
      if { [lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] "scan_out\[$chain\]"] >= 0 } {
        break
      }
      set next ""
      foreach iterm [$net getITerms] {
        if { [[$iterm getMTerm] getName] == "SI" } {
          set next [$iterm getInst]
        }
      }
      if { $next == "" } {
        miss "chain $chain breaks after $length flops"
        break
      }
      set clock [greenstone_clock_port [$next findITerm CLK]]
      if { [lsearch -exact $clocks $clock] < 0 } {
        lappend clocks $clock
      }
      set last $next
      incr length
      set net [[$next findITerm QN] getNet]
    }
    set planned [expr { $chain < $chain_count - 1 ? "clk_l2" : "hclk" }]
    puts "scan chain $chain: $length flops on $clocks"
    if { $clocks != [list $planned] } {
      miss "chain $chain runs on '$clocks', planned $planned alone"
    }
    if { $last != "" && ![string match SDFH* [[$last getMaster] getName]] } {
      miss "chain $chain ends on [$last getName], which is no scan flop"
    }
    incr chained $length
  }
  if { $chained != $scan_flops } {
    miss "$chained flops are on chains, $scan_flops scan flops in the design"
  }
}

if { [llength $failures] > 0 } {
  puts "FLOORPLAN CHECK FAILED: [llength $failures] misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
