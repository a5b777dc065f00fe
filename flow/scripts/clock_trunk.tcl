# clk_l2 trunk: west pin to the centre, then a balanced tree to eight taps
#
# The tree builder only makes the leaves. We place the trunk ourselves so that
# every tap sees the same buffers and the same wire: repeaters without loads
# from the west pin to the centre, then three levels of equal segments
# (94, 47 and 23.5 um either side). Each clk_l2 sink, SRAM clock gates
# included, goes to the tap nearest to it in x.

set trunk_cell $::env(GREENSTONE_TRUNK_CELL)
set trunk_repeat $::env(GREENSTONE_TRUNK_REPEAT)
set tree_offsets $::env(GREENSTONE_TREE_OFFSETS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]

# The trunk runs along the band of rows above the SRAMs.
set macro_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set trunk_y [expr {($macro_top + $core_y1) / 2.0}]
puts "clock trunk: centre x $centre_x um, y $trunk_y um, SRAM tops at $macro_top um"

# Tap positions
set positions [list $centre_x]
foreach offset $tree_offsets {
  set next {}
  foreach x $positions {
    lappend next [expr {$x - $offset}] [expr {$x + $offset}]
  }
  set positions $next
}
set tap_x $positions

# Sinks to taps
set clock_net [get_nets clk_l2]
set sinks [get_pins -of_objects $clock_net -filter "direction == input"]
foreach x $tap_x {
  set tap_sinks($x) {}
}
foreach pin $sinks {
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  set sink_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set best [lindex $tap_x 0]
  foreach x $tap_x {
    if {abs($x - $sink_x) < abs($best - $sink_x)} {
      set best $x
    }
  }
  lappend tap_sinks($best) $pin
}

# insert_buffer may add a suffix to the names it is given, so each new
# buffer is found from its loads.
proc trunk_buffer { load_pin } {
  set net [get_nets -of_objects $load_pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set inst [get_full_name [$driver instance]]
  return [list [get_pins $inst/A] [get_full_name $net]]
}

# Taps
set tap_nets {}
set index 0
set level_pins {}
foreach x $tap_x {
  puts [format "clock tap %d at x %.1f um: %d sinks" $index $x [llength $tap_sinks($x)]]
  insert_buffer -buffer_cell $trunk_cell -net clk_l2 -load_pins $tap_sinks($x) \
    -location [list $x $trunk_y] -buffer_name clk_l2_tap_$index -net_name clk_l2_tap_$index
  lassign [trunk_buffer [lindex $tap_sinks($x) 0]] input net
  lappend tap_nets $net
  lappend level_pins $input
  incr index
}

# Tree levels, leaves upwards
set level [llength $tree_offsets]
set positions $tap_x
foreach offset [lreverse $tree_offsets] {
  incr level -1
  set next_positions {}
  set next_pins {}
  set index 0
  foreach {left right} $positions {left_pin right_pin} $level_pins {
    set x [expr {($left + $right) / 2.0}]
    set name clk_l2_tree_${level}_$index
    insert_buffer -buffer_cell $trunk_cell -net clk_l2 -load_pins [list $left_pin $right_pin] \
      -location [list $x $trunk_y] -buffer_name $name -net_name $name
    lappend next_positions $x
    lappend next_pins [lindex [trunk_buffer $left_pin] 0]
    incr index
  }
  set positions $next_positions
  set level_pins $next_pins
}

# Repeaters from the west pin to the centre
set port_x [expr {[[[$block findBTerm clk_l2] getBBox] xMin] / double($dbu)}]
set steps [expr {int(ceil(($centre_x - $port_x) / $trunk_repeat))}]
set load_pin [lindex $level_pins 0]
for {set step [expr {$steps - 1}]} {$step > 0} {incr step -1} {
  set x [expr {$port_x + ($centre_x - $port_x) * $step / double($steps)}]
  set name clk_l2_trunk_$step
  insert_buffer -buffer_cell $trunk_cell -net clk_l2 -load_pins [list $load_pin] \
    -location [list $x $trunk_y] -buffer_name $name -net_name $name
  set load_pin [lindex [trunk_buffer $load_pin] 0]
}

# The tree builder makes the leaves under each tap, and hclk's small tree.
set ::env(CTS_ARGS) [list -sink_clustering_enable \
  -clk_nets [concat $tap_nets [list hclk]] \
  -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $trunk_cell]
