# Spare flop clocks: off the tree builder's sinks, then onto the nearest free leaf

set ::greenstone_spare_scripts [file dirname [info script]]

proc greenstone_spare_flops { block } {
  set flops {}
  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] && [[$inst getMaster] isSequential] } {
      lappend flops $inst
    }
  }
  return $flops
}

# The tree builder gets the block's own registers alone. Each spare flop then
# joins an existing leaf, so the spares add a pin and a short wire to a few
# leaves and leave the tree's clustering as it is without them.
proc greenstone_spare_clock_release { block } {
  set released 0
  foreach inst [greenstone_spare_flops $block] {
    [$inst findITerm CLK] disconnect
    incr released
  }
  puts "Spare flops taken off the clock for the tree builder: $released"
}

# Port of a leaf net on the free tree, or "" where a clock gate lies above it
proc greenstone_free_clock_port { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set inst [$driver getInst]
      if { [string match ICG* [[$inst getMaster] getName]] } {
        return ""
      }
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# Each spare flop joins the leaf net of the nearest free register of its domain
proc greenstone_spare_clock_attach { block } {
  source [file join $::greenstone_spare_scripts spare_cells.tcl]
  foreach { cluster clock prefixes } $::greenstone_spare_clusters {
    set domain($cluster) $clock
  }

  set free {}
  set port_of_net [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] || [string match spare_* [$inst getName]] } {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
      continue
    }
    set net [$clock_pin getNet]
    if { ![dict exists $port_of_net [$net getName]] } {
      dict set port_of_net [$net getName] [greenstone_free_clock_port $net]
    }
    set port [dict get $port_of_net [$net getName]]
    if { $port != "" } {
      set box [$inst getBBox]
      lappend free [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $net $port]
    }
  }

  set dbu [$block getDbUnitsPerMicron]
  set attached 0
  set farthest 0
  foreach inst [greenstone_spare_flops $block] {
    regexp {^spare_(.+)_dff_[0-9]+$} [$inst getName] -> cluster
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set best ""
    foreach register $free {
      lassign $register register_x register_y net port
      if { $port != $domain($cluster) } {
        continue
      }
      set distance [expr { abs($register_x - $x) + abs($register_y - $y) }]
      if { $best == "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    if { $best == "" } {
      utl::error FLW 962 "No free $domain($cluster) leaf for [$inst getName]."
    }
    [$inst findITerm CLK] connect $best
    set farthest [expr { max($farthest, $best_distance) }]
    incr attached
  }
  puts [format "Spare flops on free leaf nets: %d, farthest %.1f um from the register beside it" \
    $attached [expr { double($farthest) / $dbu }]]
}
