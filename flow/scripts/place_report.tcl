# Placed timing and size at the slow corner

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(GREENSTONE_PLACE_REPORT) w]

# Unit of a pin: the top instance, or the unit inside the training core
proc unit_of { pin_name } {
  set parts [split [string map {\\ ""} $pin_name] /]
  if { [llength $parts] == 1 } {
    return "port"
  }
  if { [lindex $parts 0] == "u_train" && [llength $parts] > 2 } {
    return [join [lrange $parts 0 1] /]
  }
  return [lindex $parts 0]
}

proc pin_point { block pin_name } {
  set inst [$block findInst [file dirname $pin_name]]
  if { $inst == "NULL" } {
    set bterm [$block findBTerm $pin_name]
    if { $bterm == "NULL" } {
      return {}
    }
    set box [$bterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Size
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr { $used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$inst isBlock] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr cells
  if { [string match *_SL [$master getName]] } {
    incr slvt
  }
}
puts $report [format "core %.1f x %.1f um, utilization %.1f%% (cells, taps and macros)" \
  [expr { double([$core dx]) / $dbu }] [expr { double([$core dy]) / $dbu }] [expr { 100.0 * $used / $core_area }]]
puts $report [format "cells %d (taps and macros aside), SLVT %d (%.1f%%)" $cells $slvt [expr { 100.0 * $slvt / $cells }]]

# Slack at the slow corner
puts $report [format "worst setup slack, slow corner: %.1f ps" [sta::worst_slack -max -corner slow]]
puts $report [format "total negative setup slack, slow corner: %.1f ps" [sta::total_negative_slack -max -corner slow]]

# The 20 worst endpoints, each with its start, logic levels and wire
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set ends [lrange [lsort -real -command {apply {{a b} {expr { [$a slack] < [$b slack] ? -1 : 1 }}}} $ends] 0 19]
puts $report "\nworst paths, slow corner (slack ps, levels, wire um, start, end)"
set groups [dict create]
foreach end $ends {
  # Path pins run from the endpoint back to the clock port, so we turn them
  # round and start at the launching clock pin.
  set pins [lreverse [[$end path] pins]]
  set launch 0
  for { set index 0 } { $index < [llength $pins] } { incr index } {
    set name [get_full_name [lindex $pins $index]]
    if { [string match */CLK $name] || [string match */clk $name] } {
      set launch $index
    } elseif { ![string match */GCLK $name] && $name != "clk_l2" && $name != "hclk" } {
      break
    }
  }
  set pins [lrange $pins $launch end]
  set start [get_full_name [lindex $pins 0]]
  set finish [get_full_name [lindex $pins end]]
  set levels 0
  set wire 0
  set previous {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set point [pin_point $block $name]
    if { [get_property $pin direction] == "output" && [file dirname $name] != "." } {
      incr levels
      set previous $point
    } elseif { $previous != {} && $point != {} } {
      set wire [expr { $wire + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1]) }]
      set previous {}
    }
  }
  set slack [sta::time_sta_ui [$end slack]]
  puts $report [format "%8.1f %3d %7.1f  %s -> %s" $slack [expr { [string match */CLK $start] || [string match */clk $start] ? $levels - 1 : $levels }] \
    [expr { double($wire) / $dbu }] $start $finish]
  set key "[unit_of $start] -> [unit_of $finish]"
  if { ![dict exists $groups $key] } {
    dict set groups $key [list 0 $slack]
  }
  dict set groups $key [list [expr { [lindex [dict get $groups $key] 0] + 1 }] [lindex [dict get $groups $key] 1]]
}
puts $report "\nworst paths by unit (paths, worst slack ps)"
dict for {key value} $groups {
  puts $report [format "%3d %8.1f  %s" [lindex $value 0] [lindex $value 1] $key]
}

# Every failing endpoint, counted by unit
set failing [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
set units [dict create]
foreach end $failing {
  set pins [[$end path] pins]
  set finish [get_full_name [lindex $pins 0]]
  set start [get_full_name [lindex $pins end]]
  foreach pin [lreverse $pins] {
    set name [get_full_name $pin]
    if { [string match */CLK $name] || [file dirname $name] == "." } {
      set start $name
    }
    if { [get_property $pin direction] == "output" && [file dirname $name] != "." } {
      break
    }
  }
  set key "[unit_of $start] -> [unit_of $finish]"
  set slack [sta::time_sta_ui [$end slack]]
  if { ![dict exists $units $key] } {
    dict set units $key [list 0 $slack]
  }
  set entry [dict get $units $key]
  dict set units $key [list [expr { [lindex $entry 0] + 1 }] [expr { min([lindex $entry 1], $slack) }]]
}
puts $report "\nfailing endpoints by unit, slow corner (endpoints, worst slack ps)"
dict for {key value} $units {
  puts $report [format "%5d %8.1f  %s" [lindex $value 0] [lindex $value 1] $key]
}
close $report

set report [open $::env(GREENSTONE_PLACE_REPORT) r]
puts [read $report]
close $report
