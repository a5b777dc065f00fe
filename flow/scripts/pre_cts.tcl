# Before the tree: spare flops off the clock, SRAM clock gates, clock wire estimate, then the tree builder's roots

set block [ord::get_db_block]
source [file join [file dirname [info script]] spare_clock.tcl]
greenstone_spare_clock_release $block

# SRAM clock gates
# Each gate drives only its SRAM's clock pin, which loads it with 25 fF: an
# ICGx1 reaches that pin at about 400 ps, over the 320 ps limit, and an ICGx5
# in LVT at about 80 ps. The gate is also moved into the channel on the pin,
# so that its output wire stays a few microns long.
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster $::env(GREENSTONE_SRAM_GATE_CELL)]
set gate_clearance [expr { round($::env(GREENSTONE_SRAM_GATE_CLEARANCE) * $dbu) }]
set register_master [[ord::get_db] findMaster $::env(GREENSTONE_REGISTER_GATE_CELL)]
set gates 0
set register_gates 0
set register_sinks 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set sram_pin ""
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      incr sinks
    }
    if { [string match fakeram* [[[$iterm getInst] getMaster] getName]] } {
      set sram_pin $iterm
    }
  }
  if { $sram_pin == "" } {
    # Register gate: the tree builder makes the tree below it. The gate takes
    # the clock buffers' threshold, so that its delay follows theirs across
    # the corners, and the drive that the subtree's first buffers need.
    if { $sinks == 0 } {
      utl::error FLW 953 "Clock gate [$inst getName] drives nothing."
    }
    $inst swapMaster $register_master
    incr register_gates
    incr register_sinks $sinks
    continue
  }
  if { $sinks != 1 } {
    utl::error FLW 951 "SRAM clock gate [$inst getName] drives $sinks pins, expected its SRAM's alone."
  }
  $inst swapMaster $gate_master

  lassign [$sram_pin getAvgXY] found pin_x pin_y
  set macro_box [[$sram_pin getInst] getBBox]
  set width [$gate_master getWidth]
  if { $pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x } {
    set x [expr { [$macro_box xMin] - $gate_clearance - $width }]
  } else {
    set x [expr { [$macro_box xMax] + $gate_clearance }]
  }
  set y [expr { $pin_y - [$gate_master getHeight] / 2 }]
  $inst setLocation $x $y
  puts [format "SRAM clock gate %s: %s at %.2f, %.2f um, pin at %.2f, %.2f um" [$inst getName] \
    [$gate_master getName] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] \
    [expr { double($pin_x) / $dbu }] [expr { double($pin_y) / $dbu }]]
  incr gates
}
if { $gates != 12 } {
  utl::error FLW 952 "Found $gates SRAM clock gates, expected 12."
}
puts [format "Register clock gates: %d, %s, %d clock pins behind them" \
  $register_gates [$register_master getName] $register_sinks]
if { $register_gates != $::env(GREENSTONE_REGISTER_GATES) } {
  utl::error FLW 954 "Found $register_gates register clock gates, expected $::env(GREENSTONE_REGISTER_GATES)."
}

# The platform's clock estimate is 51 ohm/um, far above M5's; the trunk and
# the upper tree run on M5 and M6.
set_wire_rc -clock -layer M5

if { $::env(GREENSTONE_CLOCK_TRUNK) } {
  source [file join [file dirname [info script]] clock_trunk.tcl]
} else {
  # The tree builder starts at both clock ports and goes through every gate.
  # It builds a tree below each register gate and counts that tree's delay
  # into the gate's place in the tree above, so that gated and free flops are
  # balanced. The net behind each SRAM gate has one sink and gets no tree, so
  # the gate drives its SRAM directly.
  # With the spare cells the core is 1.5 um wider, the gate tree's first
  # segment grew from 56 to 58 um, and the builder gave every gate path a
  # fifth buffer: the gated branches came 64 ps late and the skew trim then
  # buffered 525 leaf nets and still left 82 ps. A buffer every 70 um keeps
  # four levels (trim spread 50.0 ps with 198 buffers).
  set ::env(CTS_ARGS) [list -sink_clustering_enable \
    -distance_between_buffers 70 \
    -buf_list $::env(CTS_BUF_LIST) \
    -root_buf $::env(GREENSTONE_TRUNK_CELL) \
    {*}$::env(GREENSTONE_CTS_EXTRA)]
}
