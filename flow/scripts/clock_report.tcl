# Clock tree by sink group: sinks, buffer levels and latency at one corner

set ::env(CORNERS) $::env(CLOCK_REPORT_CORNER)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_REPORT_ODB) $::env(CLOCK_REPORT_SDC)
set ::clock_tree_built 1
source $::env(GREENSTONE_SDC)
source [file join [file dirname [info script]] pre_final_report.tcl]
if { [info exists ::env(CLOCK_REPORT_SPEF)] && [file exists $::env(CLOCK_REPORT_SPEF)] } {
  read_spef $::env(CLOCK_REPORT_SPEF)
  set parasitics "extracted ($::env(CLOCK_REPORT_SPEF))"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated at placement, clock wires as M5"
}
puts "corner $::env(CLOCK_REPORT_CORNER), parasitics $parasitics"

# Buffer levels from the port, and whether a clock gate lies on the way
proc clock_levels { pin } {
  set levels 0
  set gated 0
  set net [get_nets -of_objects $pin]
  while { 1 } {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { $driver == "" } {
      return [list $levels $gated]
    }
    incr levels
    set cell [get_cells -of_objects $driver]
    if { [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]] } {
      set gated 1
    }
    set input [get_pins -quiet -of_objects $cell -filter "direction == input && name != ENA && name != SE"]
    if { $input == "" } {
      return [list $levels $gated]
    }
    set net [get_nets -of_objects [lindex $input 0]]
  }
}

proc sink_group { name gated } {
  if { [string match *u_ram/clk $name] } { return "SRAM clock pins" }
  if { [string match *u_icg/CLK $name] } {
    if { [string match *u_bank/u_gate/* $name] || [string match *u_way/u_gate/* $name] } {
      return "SRAM clock gates"
    }
    return "register clock gates"
  }
  foreach unit {u_train/u_index u_train/u_history u_train/g_walker u_train u_replay u_filter u_issue_queue
                u_registers u_ahb_target u_ahb_slave u_l2_reset} {
    if { [string match $unit* $name] } {
      return [expr { $gated ? "$unit gated" : "$unit free" }]
    }
  }
  return [expr { $gated ? "other gated" : "other free" }]
}

set groups [dict create]
set sinks [concat [all_registers -clock_pins] [get_pins -hierarchical */u_icg/CLK]]
foreach clock_name {clk_l2 hclk} {
  foreach pin $sinks {
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if { [lsearch [lmap clock $clocks { get_name $clock }] $clock_name] < 0 } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival == "" || $arrival == "INF" } {
      continue
    }
    lassign [clock_levels $pin] levels gated
    set key "$clock_name [sink_group $name $gated]"
    dict lappend groups $key [list $arrival $levels]
  }
}

puts [format "%-6s %-26s %6s %7s %7s %7s %7s" clock group sinks levels min mean max]
foreach key [lsort [dict keys $groups]] {
  set rows [dict get $groups $key]
  set arrivals [lmap row $rows { lindex $row 0 }]
  set levels [lsort -integer -unique [lmap row $rows { lindex $row 1 }]]
  set sum 0.0
  foreach arrival $arrivals { set sum [expr { $sum + $arrival }] }
  lassign $key clock
  set group [lrange $key 1 end]
  puts [format "%-6s %-26s %6d %7s %7.1f %7.1f %7.1f" $clock $group [llength $rows] \
    [expr { [llength $levels] > 1 ? "[lindex $levels 0]-[lindex $levels end]" : $levels }] \
    [tcl::mathfunc::min {*}$arrivals] [expr { $sum / [llength $arrivals] }] [tcl::mathfunc::max {*}$arrivals]]
}
