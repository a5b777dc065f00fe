# Scan chains by location and clock branch: 15 on clk_l2, one on hclk

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(GREENSTONE_SCAN_CHAINS)
set band [expr { round(2.7 * $dbu) }]

# Scan flops by clock domain
set domain(clk_l2) {}
set domain(hclk) {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set port [greenstone_clock_port [$inst findITerm CLK]]
  if { ![info exists domain($port)] } {
    utl::error FLW 941 "Scan flop [$inst getName] is clocked from '$port'."
  }
  set box [$inst getBBox]
  lappend domain($port) [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
puts "Scan stitch: [llength $domain(clk_l2)] clk_l2 flops, [llength $domain(hclk)] hclk flops"

# Serpentine order: bands of ten rows, east-going and west-going in turn
proc serpentine { flops band } {
  set ordered {}
  foreach flop $flops {
    set row [expr { [lindex $flop 2] / $band }]
    set x [lindex $flop 1]
    if { $row % 2 } {
      set x [expr { -$x }]
    }
    lappend ordered [list [lindex $flop 0] $row $x]
  }
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]
  return [lmap flop $ordered { lindex $flop 0 }]
}

# Clock branch of a flop: the instance that drives its clock pin before the
# tree is built (a clock gate, or the port's own net for a free flop)
proc clock_branch { inst } {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# Within a slab, the flops of one clock branch follow each other: branches in
# serpentine order of their centres, each branch's flops in serpentine order.
# A chain ordered by location alone hops between gated branches whose clocks
# arrive tens of ps apart, and each hop needs hold buffers in shift: in
# release_1_1, 3,122 of its 3,405 hold buffers ended on a scan input. Ordered
# by branch, the tree stage inserted 601 hold buffers where location order
# gave 2,859, for 1% more wire length at placement.
proc branch_serpentine { flops band } {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [clock_branch [lindex $flop 0]] $flop
  }
  set centres {}
  dict for {branch members} $groups {
    set xs 0
    set ys 0
    foreach flop $members {
      incr xs [lindex $flop 1]
      incr ys [lindex $flop 2]
    }
    lappend centres [list $branch [expr { $xs / [llength $members] }] [expr { $ys / [llength $members] }]]
  }
  set ordered {}
  foreach branch [serpentine $centres [expr { $band * 4 }]] {
    lappend ordered {*}[serpentine [dict get $groups $branch] $band]
  }
  return $ordered
}

# clk_l2 flops cut into equal vertical slabs, west to east, hclk in the last chain
set l2_flops [lsort -integer -index 1 $domain(clk_l2)]
set l2_chains [expr { $chain_count - 1 }]
set total [llength $l2_flops]
set chains {}
for { set chain 0 } { $chain < $l2_chains } { incr chain } {
  set first [expr { $chain * $total / $l2_chains }]
  set last [expr { ($chain + 1) * $total / $l2_chains - 1 }]
  lappend chains [branch_serpentine [lrange $l2_flops $first $last] $band]
}
lappend chains [serpentine $domain(hclk) $band]

# Port buffers
# The chains are stitched after the flow has buffered its ports, so each scan
# port gets its own buffer here, placed on the port and legalized later.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
proc buffer_at_port { block master port name input output } {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch: scan_in[i] to the first SI, each QN to the next SI, the last QN to scan_out[i]
set order_file [open $::env(GREENSTONE_SCAN_ORDER) w]
puts $order_file "# chain position instance clock"
set tie_net [$block findNet scan_si_low]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set clock [expr { $chain < $l2_chains ? "clk_l2" : "hclk" }]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  buffer_at_port $block $port_buffer $scan_in "scan_in_buffer_$chain" $net $buffered
  set net $buffered

  set position 0
  foreach inst [lindex $chains $chain] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $net
    }
    puts $order_file "$chain $position [$inst getName] $clock"
    incr position
  }

  # The RTL ties scan_out low: drop the tie and drive the port from the chain.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  if { $old != "NULL" && [llength [$old getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$old getITerms] {
      if { [$iterm isInputSignal] } { incr loads }
    }
    if { $loads == 0 } {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  set buffered [odb::dbNet_create $block "scan_out_buffered_$chain"]
  $scan_out connect $buffered
  buffer_at_port $block $port_buffer $scan_out "scan_out_buffer_$chain" $net $buffered
}
close $order_file

# The shared tie-low now drives nothing
if { $tie_net != "NULL" } {
  if { [llength [$tie_net getITerms]] > 1 } {
    utl::error FLW 942 "[expr { [llength [$tie_net getITerms]] - 1 }] SI pins are still tied low."
  }
  odb::dbInst_destroy [$block findInst scan_tie_low]
  odb::dbNet_destroy $tie_net
}
puts "Scan stitch: $chain_count chains written to $::env(GREENSTONE_SCAN_ORDER)"
