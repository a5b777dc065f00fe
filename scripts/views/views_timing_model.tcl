# Liberty timing model of greenstone_pf for one mode at one corner

source [file join [file dirname [info script]] views_common.tcl]

set name VIEWS_MODEL
set mode [views_env $name VIEWS_MODE]
set corner [views_env $name VIEWS_CORNER]
set output [views_env $name VIEWS_LIB]
puts "mode: $mode, corner $corner"

# Design at one corner
views_read_libraries $name [views_env $name VIEWS_LIBS]
set block [views_read_db $name [views_env $name VIEWS_ODB]]
views_check_liberty $name $block
set spef [views_file $name [views_env $name VIEWS_SPEF]]
views_run $name read_spef $spef
puts "parasitics: $spef"

# Constraints as sign-off reads them
# The mode SDC holds scan_en by case analysis only when SIGNOFF_MODE is set,
# and counts port budgets from the built tree once clock_tree_built is 1.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set sdc [views_file $name [views_env $name VIEWS_SDC]]
set channel [open $sdc]
set text [read $channel]
close $channel
if { [regexp -line {^\s*(set_driving_cell|set_load)\M} $text -> command] } {
  views_fail $name "$sdc has $command, which write_timing_model would count into the arcs"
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

# Source latency would be counted into every arc as well.
set_clock_latency -source 0 [all_clocks]

# Model
file delete -force $output
views_run $name write_timing_model -library_name greenstone_pf_${mode}_[string tolower $corner] \
  -cell_name greenstone_pf $output
views_file $name $output
puts "model: $output"

# Model check
# Every port of the block must be a pin of the model, and the inputs and
# outputs that reach a register must have arcs.
set channel [open $output]
set text [read $channel]
close $channel
if { ![regexp {cell\s*\(\s*"?greenstone_pf"?\s*\)} $text] } {
  views_fail $name "$output holds no cell greenstone_pf"
}
set model_pins [dict create]
set current ""
foreach line [split $text "\n"] {
  if { [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> current] } {
    dict set model_pins $current {}
  } elseif { [regexp {timing_type\s*:\s*(\w+)} $line -> type] && $current != "" } {
    dict lappend model_pins $current $type
  }
}
set types [dict create]
set untimed {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if { ![dict exists $model_pins $port] } {
    views_fail $name "$output has no pin $port"
  }
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  if { [llength [dict get $model_pins $port]] == 0 } {
    lappend untimed $port
  }
  foreach type [lsort -unique [dict get $model_pins $port]] {
    dict incr types $type
  }
}
puts "arcs: [join [lmap { type count } $types { format {%s on %d pins} $type $count }] {, }]"
puts "arcs: none on [llength $untimed] pins ([join [lrange $untimed 0 7] { }][expr { [llength $untimed] > 8 ? { ...} : {} }])"
foreach type { setup_rising hold_rising rising_edge } {
  if { ![dict exists $types $type] } {
    views_fail $name "$output has no $type arc"
  }
}
puts "$name PASS"
