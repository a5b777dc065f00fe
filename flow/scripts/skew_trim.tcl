# Skew trim after the tree
#
# The tree builder balances the gated branches against the free ones only
# coarsely: a few walker and index groups arrive 50 to 60 ps ahead of the
# latest sinks. Each leaf net whose registers all arrive early enough gets one
# buffer between its driver and its registers, which delays the whole net by
# the buffer's delay, and the arrivals are taken again before the next round.
# Nets behind the SRAM clock gates keep their single pin and are left alone.

proc skew_trim_arrival { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    return ""
  }
  return $arrival
}

# The buffer goes to the middle of its registers rather than beside the
# leaf's driver: a BUFx4 beside its driver, with 18 registers spread over
# 28 um, reached 61 ps of clock slew at TT in release_1_1.
proc skew_trim_centre { inst } {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set xs [expr { $xs + ([$box xMin] + [$box xMax]) / 2.0 }]
    set ys [expr { $ys + ([$box yMin] + [$box yMax]) / 2.0 }]
    incr count
  }
  set master [$inst getMaster]
  $inst setLocation [expr { int($xs / $count - [$master getWidth] / 2.0) }] \
    [expr { int($ys / $count - [$master getHeight] / 2.0) }]
  $inst setPlacementStatus PLACED
}

proc skew_trim_round { clock_name window buffer_delay cell round } {
  set latest -1e9
  set earliest 1e9
  set leaves [dict create]
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set arrival [skew_trim_arrival $pin]
    if { $arrival == "" } {
      continue
    }
    set latest [expr { max($latest, $arrival) }]
    set earliest [expr { min($earliest, $arrival) }]
    set iterm [sta::sta_to_db_pin $pin]
    if { [[$iterm getInst] isBlock] } {
      continue
    }
    dict lappend leaves [[$iterm getNet] getName] $arrival
  }
  puts [format "skew trim round %d: %.1f to %.1f ps, spread %.1f ps" $round $earliest $latest [expr { $latest - $earliest }]]

  set nets {}
  dict for {name arrivals} $leaves {
    set net [[ord::get_db_block] findNet $name]
    set sinks 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]] } {
        incr sinks
      }
    }
    # Only nets that feed register clock pins alone, besides the tree
    # builder's dummy loads
    if { $sinks != [llength $arrivals] } {
      continue
    }
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    if { $first < $latest - $window && $last + $buffer_delay < $latest } {
      lappend nets $net
    }
  }

  set count 0
  foreach net $nets {
    incr count
    set sink ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set sink $iterm
        break
      }
    }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell \
      -buffer_name skew_trim_${round}_$count -net_name skew_trim_net_${round}_$count
    foreach iterm [[$sink getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        skew_trim_centre [$iterm getInst]
      }
    }
  }
  return [list $count $earliest $latest]
}

set trim_cell $::env(GREENSTONE_SKEW_TRIM_CELL)
set trim_window $::env(GREENSTONE_SKEW_TRIM_WINDOW)
set trim_total 0
for { set round 1 } { $round <= 3 } { incr round } {
  lassign [skew_trim_round clk_l2 $trim_window 30 $trim_cell $round] count earliest latest
  incr trim_total $count
  puts "skew trim round $round: $count leaf nets buffered"
  if { $count == 0 } {
    break
  }
  estimate_parasitics -placement
}
puts "skew trim: $trim_total buffers ($trim_cell)"
