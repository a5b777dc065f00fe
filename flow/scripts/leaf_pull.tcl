# Leaf buffers placed away from their registers
# The tree builder clusters registers across a bank, and legalization can
# leave a leaf buffer in the next channel, 40 um from its registers. A leaf
# whose registers fall into two groups more than the limit apart in x gets a
# second buffer of the same size on the same input net for the far group,
# which keeps both groups at one tree level. Each leaf buffer then moves to
# the middle of its registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {$::env(GREENSTONE_LEAF_PULL_UM) * $dbu}]

proc greenstone_leaf_centre {iterms} {
  set xs 0.0
  set ys 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$xs / [llength $iterms]}] [expr {$ys / [llength $iterms]}]]
}

proc greenstone_leaf_place {inst centre} {
  set master [$inst getMaster]
  $inst setLocation [expr {int([lindex $centre 0] - [$master getWidth] / 2.0)}] \
    [expr {int([lindex $centre 1] - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink [$iterm getInst]
    set register [expr {[[$iterm getMTerm] getName] eq "CLK" && ![[$sink getMaster] isBlock]}]
    if {!$register && ![string match clkload* [$sink getName]]} { set leaf 0; break }
    lappend sinks $iterm
  }
  if {$leaf && [llength $sinks] >= 2} { lappend leaves [list $inst $net $sinks] }
}

set split 0
set moved 0
foreach entry $leaves {
  lassign $entry inst net sinks
  set box [$inst getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0}]

  # Largest gap in x between neighbouring registers
  set ordered [lsort -real -index 0 [lmap iterm $sinks {
    set sink_box [[$iterm getInst] getBBox]
    list [expr {([$sink_box xMin] + [$sink_box xMax]) / 2.0}] $iterm
  }]]
  set gap 0
  set cut 0
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    set step [expr {[lindex $ordered $index 0] - [lindex $ordered [expr {$index - 1}] 0]}]
    if {$step > $gap} { set gap $step; set cut $index }
  }
  if {$gap > $limit} {
    set near [lmap item [lrange $ordered 0 [expr {$cut - 1}]] { lindex $item 1 }]
    set far [lmap item [lrange $ordered $cut end] { lindex $item 1 }]
    if {abs([lindex [greenstone_leaf_centre $far] 0] - $driver_x) < abs([lindex [greenstone_leaf_centre $near] 0] - $driver_x)} {
      lassign [list $far $near] near far
    }
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_far"]
    set far_net [odb::dbNet_create $block "[$net getName]_far"]
    $far_net setSigType CLOCK
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm Y] connect $far_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    greenstone_leaf_place $clone [greenstone_leaf_centre $far]
    set sinks $near
    incr split
  }

  set centre [greenstone_leaf_centre $sinks]
  if {hypot([lindex $centre 0] - $driver_x, [lindex $centre 1] - $driver_y) > $limit} {
    greenstone_leaf_place $inst $centre
    incr moved
  }
}
puts "leaf pull: $split leaf nets split, $moved leaf buffers moved to their registers"

# Clock gates far from their buffer
# A buffer of the upper tree can feed a clock gate across half the block (in
# release_1_1 a BUFx8 reached the index lookup gate over 88 um, 63 ps of slew
# at TT on estimated wires). A gate whose clock pin lies more than
# GREENSTONE_GATE_PULL_UM from its driver gets a copy of the driver on the
# same input net, placed beside the gate, so the long wire moves to the
# stronger net above.
set gate_limit [expr {$::env(GREENSTONE_GATE_PULL_UM) * $dbu}]
set pulled 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set out [$inst findITerm Y]
  set net [$out getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set box [$inst getBBox]
  set far {}
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr count
    set sink [$iterm getInst]
    if {![string match ICG* [[$sink getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set sink_box [$sink getBBox]
    if {abs([$sink_box xMin] - [$box xMin]) + abs([$sink_box yMin] - [$box yMin]) > $gate_limit} { lappend far $iterm }
  }
  if {[llength $far] == 0 || [llength $far] == $count} continue
  foreach iterm $far {
    set sink [$iterm getInst]
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_gate$pulled"]
    set gate_net [odb::dbNet_create $block "[$net getName]_gate$pulled"]
    $gate_net setSigType CLOCK
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm Y] connect $gate_net
    $iterm disconnect
    $iterm connect $gate_net
    greenstone_leaf_place $clone [greenstone_leaf_centre [list $iterm]]
    incr pulled
  }
}
puts "gate pull: $pulled clock gates given a buffer of their own"

# Registers on the upper tree
# The tree builder can leave a register on a net that drives leaf buffers,
# a level above its neighbours, where the skew trim cannot delay it. Each
# such register moves to the output of the nearest leaf buffer on the same
# net.
set lowered 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set buffers 0
  set leaf_buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink [$iterm getInst]
    set master [$sink getMaster]
    if {[string match clkbuf_* [$sink getName]] && [string match BUF* [$master getName]]} {
      incr buffers
      set leaf 1
      foreach below [[[$sink findITerm Y] getNet] getITerms] {
        if {[$below isOutputSignal]} continue
        if {[[$below getMTerm] getName] ne "CLK" || [[[$below getInst] getMaster] isBlock]} { set leaf 0; break }
      }
      if {$leaf} { lappend leaf_buffers $sink }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {!$buffers || ![llength $registers]} continue
  if {![llength $leaf_buffers]} {
    puts "upper tree: [llength $registers] registers on [$net getName], which drives no leaf buffer"
    continue
  }
  foreach iterm $registers {
    set box [[$iterm getInst] getBBox]
    set best ""
    foreach buffer $leaf_buffers {
      set buffer_box [$buffer getBBox]
      set distance [expr {abs([$buffer_box xMin] - [$box xMin]) + abs([$buffer_box yMin] - [$box yMin])}]
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $buffer $distance] }
    }
    set leaf_net [[[lindex $best 0] findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $leaf_net
    puts [format "upper tree: %s from %s to %s, %.1f um" [[$iterm getInst] getName] [$net getName] \
      [$leaf_net getName] [expr {[lindex $best 1] / double($dbu)}]]
    incr lowered
  }
}
puts "upper tree: $lowered registers moved to a leaf net"
global_connect
detailed_placement
