# clk_l2 skew over every sink at one corner, SRAM clock pins included

source [file join [file dirname [info script]] check_common.tcl]

set name SKEW
set corner [check_env $name SKEW_CORNER]
set clock_name [check_env $name SKEW_CLOCK clk_l2]
set limit [check_number $name SKEW_LIMIT_PS 80]
set macro_sinks [check_number $name SKEW_MACRO_SINKS 12]
puts "corner $corner"

# Design at one corner
check_read_libraries $name [check_env $name SKEW_LIBS]
set block [check_read_db $name [check_env $name SKEW_ODB]]
set sdc [check_file $name [check_env $name SKEW_SDC]]
if { [catch { read_sdc $sdc } message] } {
  check_fail $name "read_sdc $sdc: $message"
}
if { [get_clocks -quiet $clock_name] == "" } {
  check_fail $name "$sdc defines no clock $clock_name"
}
source [check_file $name [check_env $name SKEW_SET_RC]]

# Clocks are propagated before the parasitics, which are otherwise not
# estimated on the clock nets.
set_propagated_clock [all_clocks]

# Parasitics
# A SPEF wins, then the database's own wires, then its global routes. A
# placed database with neither takes the placement estimate.
set routed 0
set guided 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    set routed 1
    break
  }
  if { [llength [$net getGuides]] > 0 } {
    set guided 1
  }
}
if { [info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) != "" } {
  set spef [check_file $name $::env(SKEW_SPEF)]
  if { [catch { read_spef $spef } message] } {
    check_fail $name "read_spef $spef: $message"
  }
  puts "parasitics: $spef"
} elseif { $routed } {
  set rules [check_file $name [check_env $name SKEW_RCX_RULES]]
  define_process_corner -ext_model_index 0 X
  if { [catch { extract_parasitics -ext_model_file $rules } message] } {
    check_fail $name "extract_parasitics: $message"
  }
  puts "parasitics: extracted from the routed wires"
} elseif { $guided } {
  if { [catch { estimate_parasitics -global_routing } message] } {
    check_fail $name "estimate_parasitics -global_routing: $message"
  }
  puts "parasitics: estimated from the global routes"
} else {
  if { [catch { estimate_parasitics -placement } message] } {
    check_fail $name "estimate_parasitics: $message"
  }
  puts "parasitics: placement estimate, the database has no routed wires"
}

# The skew target is a spread of nominal latencies, and the 5% derate is
# budgeted apart from it in the link step, so we take the derates off.
unset_timing_derate

# Sinks
# Clock pins of the edge-triggered registers, the SRAMs' clk pins among them.
# The SRAM clock gates sit inside the tree and are reported apart.
set sinks {}
set macros 0
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
  set macro [[sta::sta_to_db_inst [get_cells -of_objects $pin]] isBlock]
  incr macros $macro
  lappend sinks [list $pin $macro]
}
set gates [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == input && name == CLK"]
puts "sinks: [llength $sinks], $macros of them SRAM clock pins"
if { [llength $sinks] == 0 } {
  check_fail $name "no register is clocked by $clock_name"
}
if { $macros != $macro_sinks } {
  check_fail $name "$macros SRAM clock pins are clocked by $clock_name, $macro_sinks expected"
}

# Latency at each sink, rising edge, late
set arrivals {}
foreach sink $sinks {
  lassign $sink pin macro
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e9 } {
    check_fail $name "no clock arrival at [get_full_name $pin] ($arrival)"
  }
  lappend arrivals [list $arrival [get_full_name $pin] $macro]
}
set arrivals [lsort -real -index 0 $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set skew [expr { [lindex $latest 0] - [lindex $earliest 0] }]
set sram [lmap entry $arrivals { if { [lindex $entry 2] } { set entry } else { continue } }]

puts [format "latency %.1f to %.1f ps" [lindex $earliest 0] [lindex $latest 0]]
if { [llength $sram] > 0 } {
  puts [format "SRAM clock pins %.1f to %.1f ps" [lindex $sram 0 0] [lindex $sram end 0]]
}
if { [llength $gates] > 0 } {
  set gate_arrivals [lsort -real [lmap pin $gates { get_property $pin arrival_max_rise }]]
  puts [format "clock gates %.1f to %.1f ps (%d, not sinks)" [lindex $gate_arrivals 0] [lindex $gate_arrivals end] [llength $gates]]
}
puts "earliest sinks:"
foreach entry [lrange $arrivals 0 4] {
  puts [format "  %8.1f ps  %s" {*}[lrange $entry 0 1]]
}
puts "latest sinks:"
foreach entry [lreverse [lrange $arrivals end-4 end]] {
  puts [format "  %8.1f ps  %s" {*}[lrange $entry 0 1]]
}

# The timer's own view, for comparison. Its -clocks option fails in this
# build, so every clock is reported.
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

puts [format "skew %.1f ps at %s over %d sinks, limit %s ps" $skew $corner [llength $sinks] $limit]
puts [format "FIGURE clk_l2_skew_%s_ps %.1f" $corner $skew]
check_verdict $name [expr { $skew <= $limit }]
