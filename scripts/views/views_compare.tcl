# Port figures of greenstone_pf at one corner, from the flat layout or from
# its early and late timing models, for the comparison of the two

source [file join [file dirname [info script]] views_common.tcl]

set name VIEWS_COMPARE
set side [views_env $name VIEWS_SIDE]
set mode [views_env $name VIEWS_MODE]
set corner [views_env $name VIEWS_CORNER]
set netlist [views_file $name [views_env $name VIEWS_NETLIST]]
set sdc [views_file $name [views_env $name VIEWS_SDC]]
set output [views_env $name VIEWS_FIGURES]
puts "side $side, mode $mode, corner $corner"

# Port list of the block
# The wrapper for the model takes its ports from the netlist view, so both
# sides are timed on exactly the same ports.
set channel [open $netlist]
set declarations {}
while { [gets $channel line] >= 0 } {
  if { [regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^\s;]+)\s*;} $line -> direction range port] } {
    lappend declarations [list $direction $range $port]
  } elseif { [regexp {^\s*(wire|[A-Za-z_]\w*\s+[\\\w])} $line] && [llength $declarations] > 0 } {
    break
  }
}
close $channel
if { [llength $declarations] == 0 } {
  views_fail $name "no port declarations in $netlist"
}

# Design
if { $side == "flat" } {
  foreach lef [views_env $name VIEWS_LEFS] {
    views_run $name read_lef [views_file $name $lef]
  }
  views_read_libraries $name [views_env $name VIEWS_LIBS]
  views_run $name read_verilog $netlist
  views_run $name link_design greenstone_pf
  views_check_liberty $name [ord::get_db_block]
  set spef [views_file $name [views_env $name VIEWS_SPEF]]
  views_run $name read_spef $spef
  puts "netlist: $netlist"
  puts "parasitics: $spef"
} elseif { $side == "model" } {
  # The top's own reading of the models: the early library serves the min
  # analysis and the late one the max analysis.
  set early_model [views_file $name [views_env $name VIEWS_EARLY_MODEL]]
  set late_model [views_file $name [views_env $name VIEWS_LATE_MODEL]]
  views_run $name read_liberty -min $early_model
  views_run $name read_liberty -max $late_model
  set wrapper [file rootname $output]_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module greenstone_pf_top ([join [lmap declaration $declarations { lindex $declaration 2 }] {, }]);"
  foreach declaration $declarations {
    lassign $declaration direction range port
    puts $channel "  $direction $range $port;"
  }
  puts $channel "  greenstone_pf u_block ([join [lmap declaration $declarations { format {.%s(%s)} [lindex $declaration 2] [lindex $declaration 2] }] {, }]);"
  puts $channel "endmodule"
  close $channel
  views_run $name read_verilog $wrapper
  views_run $name link_design greenstone_pf_top
  puts "model: $early_model (min), $late_model (max)"
} else {
  views_fail $name "VIEWS_SIDE is '$side', not flat or model"
}

# Constraints
# The budgets count from the clock ports on both sides: clock_tree_built
# stays unset while the SDC is read, and the clocks are propagated after it.
# Exceptions and derates on cells inside the block have no object in the
# model, so they are left out there, and an empty object list must not widen
# an exception to a whole clock.
set ::env(SIGNOFF_MODE) $mode
if { $side == "model" } {
  foreach command { set_max_delay set_min_delay set_false_path set_multicycle_path set_timing_derate } {
    rename $command views_sdc_$command
    proc $command { args } [format {
      for { set i 0 } { $i < [llength $args] } { incr i } {
        if { [lindex $args $i] in { -from -to -through -rise_from -fall_from -rise_to -fall_to } \
             && [llength [lindex $args [expr { $i + 1 }]]] == 0 } {
          puts "left out, inside the block: %1$s $args"
          return
        }
      }
      if { "%1$s" == "set_timing_derate" && [llength [lindex $args end]] == 0 && [string match {[0-9]*} [lindex $args end-1]] == 0 } {
        puts "left out, inside the block: %1$s $args"
        return
      }
      # OpenSTA reads the calling frame's command as a list, so no {*} here.
      eval [linsert $args 0 views_sdc_%1$s]
    } $command]
  }
}
views_run $name read_sdc $sdc

# OpenSTA passes no rising edge through a clock gate whose SE pin is held at 1,
# so the shift SDC's case on scan_en would leave every register behind a gate
# untimed. It is freed here, as in the flow's shift sessions.
if { $mode == "shift" } {
  unset_case_analysis [get_ports scan_en]
  puts "scan_en freed from its case value for timing through the clock gates"
}
set_propagated_clock [all_clocks]

# write_timing_model leaves the SDC's derates out of the model, so both sides
# are compared without them.
unset_timing_derate

# Figures
# For each port bit and check, the worst path through the port: from an input
# to its registers, or to an output from its registers. Setup takes the late
# figures and hold the early ones. A path that touches an SRAM rests on the
# SRAM's typical-only view.
proc sram_on_path { path_end } {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set instance [$pin instance]
    if { $instance != "NULL" && [string match fakeram* [get_property $instance ref_name]] } {
      return 1
    }
  }
  return 0
}

set port_names {}
foreach declaration $declarations {
  lassign $declaration direction range port
  if { [regexp {\[(\d+):(\d+)\]} $range -> high low] } {
    set step [expr { $high >= $low ? -1 : 1 }]
    for { set bit $high } { $bit != $low + $step } { incr bit $step } {
      lappend port_names "$port\[$bit\]"
    }
  } else {
    lappend port_names $port
  }
}

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

set channel [open $output w]
puts $channel [join { mode corner side port direction check arrival_ps required_ps slack_ps sram startpoint endpoint } "\t"]
set count 0
set untimed 0
foreach port_name $port_names {
  set port [get_ports -quiet $port_name]
  if { [llength $port] != 1 } {
    views_fail $name "no port $port_name"
  }
  set direction [get_property $port direction]
  if { $port_name in $clock_sources } {
    puts $channel [join [list $mode $corner $side $port_name $direction clock - - - - - -] "\t"]
    continue
  }
  foreach { check path_delay } { setup max hold min } {
    if { $direction == "input" } {
      set path_ends [find_timing_paths -from $port -path_delay $path_delay -group_path_count 1 -sort_by_slack]
    } else {
      set path_ends [find_timing_paths -to $port -path_delay $path_delay -group_path_count 1 -sort_by_slack]
    }
    if { [llength $path_ends] == 0 } {
      puts $channel [join [list $mode $corner $side $port_name $direction $check none none none - - -] "\t"]
      incr untimed
      continue
    }
    set path_end [lindex $path_ends 0]
    set slack [get_property $path_end slack]
    set arrival [get_property [lindex [get_property $path_end points] end] arrival]
    set required [expr { $check == "setup" ? $arrival + $slack : $arrival - $slack }]
    puts $channel [join [list $mode $corner $side $port_name $direction $check [format %.2f $arrival] \
      [format %.2f $required] [format %.2f $slack] [sram_on_path $path_end] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]] "\t"]
    incr count
  }
}
close $channel
puts "figures: $count in $output, $untimed checks without a path, [llength $port_names] ports"
puts "$name PASS"
