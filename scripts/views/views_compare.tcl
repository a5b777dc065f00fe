# Port figures of greenstone_pf at one corner, from the flat layout or from a
# timing model, for the comparison of the two

source [file join [file dirname [info script]] views_common.tcl]

set name VIEWS_COMPARE
set side [views_env $name VIEWS_SIDE]
set mode [views_env $name VIEWS_MODE]
set netlist [views_file $name [views_env $name VIEWS_NETLIST]]
set sdc [views_file $name [views_env $name VIEWS_SDC]]
set ports [views_env $name VIEWS_PORTS]
set output [views_env $name VIEWS_FIGURES]
puts "side $side, mode $mode"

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
  set model [views_file $name [views_env $name VIEWS_MODEL]]
  views_run $name read_liberty $model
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
  puts "model: $model"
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
# For each port and check, the worst path through the port: from an input
# to its registers, or to an output from its registers. A path that touches
# an SRAM rests on the SRAM's typical-only view.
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

proc figure_line { mode side port check arrival required slack sram start end } {
  return [join [list $mode $side $port $check [format %.2f $arrival] [format %.2f $required] \
    [format %.2f $slack] $sram $start $end] "\t"]
}

set channel [open $output w]
puts $channel [join { mode side port check arrival_ps required_ps slack_ps sram startpoint endpoint } "\t"]
set count 0
foreach pattern $ports {
  set matched [get_ports -quiet $pattern]
  if { [llength $matched] == 0 } {
    views_fail $name "no port matches $pattern"
  }
  foreach port $matched {
    set port_name [get_full_name $port]
    set direction [get_property $port direction]
    array unset arrival
    foreach { check side_of_delay } { setup max hold min } {
      if { $direction == "input" } {
        set path_ends [find_timing_paths -from $port -path_delay $side_of_delay -group_path_count 1 -sort_by_slack]
      } else {
        set path_ends [find_timing_paths -to $port -path_delay $side_of_delay -group_path_count 1 -sort_by_slack]
      }
      if { [llength $path_ends] == 0 } {
        puts $channel [join [list $mode $side $port_name $check missing missing missing - - -] "\t"]
        puts "no $check path through $port_name"
        continue
      }
      set path_end [lindex $path_ends 0]
      set slack [get_property $path_end slack]
      set arrival($check) [get_property [lindex [get_property $path_end points] end] arrival]
      if { $check == "setup" } {
        set required($check) [expr { $arrival($check) + $slack }]
      } else {
        set required($check) [expr { $arrival($check) - $slack }]
      }
      puts $channel [figure_line $mode $side $port_name $check $arrival($check) $required($check) $slack \
        [sram_on_path $path_end] [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
      incr count
    }

    # A model has one clock-to-output arc, the late one, and times hold on
    # the earlier of its rise and fall. The flat figure to match is the same.
    if { $side == "flat" && $direction == "output" && [info exists arrival(hold)] } {
      set late {}
      foreach edge { -rise_to -fall_to } {
        set path_end [lindex [find_timing_paths $edge $port -path_delay max -group_path_count 1] 0]
        if { $path_end != "" } {
          lappend late [get_property [lindex [get_property $path_end points] end] arrival]
        }
      }
      if { [llength $late] == 2 } {
        set late [tcl::mathfunc::min {*}$late]
        puts $channel [figure_line $mode $side $port_name hold_late $late $required(hold) \
          [expr { $late - $required(hold) }] - - -]
      }
    }
  }
}
close $channel
puts "figures: $count in $output"
puts "$name PASS"
