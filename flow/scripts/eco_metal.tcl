# Metal-only ECO on a released database
source [file join [file dirname [info script]] eco_common.tcl]

set started [clock seconds]
source [file join [file dirname [info script]] spare_cells.tcl]
set spare_cells [dict create]
foreach {kind cell count} $::greenstone_spare_kinds {
  dict set spare_cells $kind $cell
}
set allow_base_change [env_var_equals ECO_METAL_ALLOW_BASE_CHANGE 1]
set distance_limit 70
if {[env_var_exists_and_non_empty ECO_METAL_DISTANCE_UM]} {
  set distance_limit $::env(ECO_METAL_DISTANCE_UM)
}

# Patch
# Lines are checked before the database is read, so that a patch the stage
# refuses stops within seconds.
set arguments {use 4 net 2 connect 4 cell 4}
set patch {}
set number 0
set channel [open $::env(ECO_METAL_PATCH_FILE)]
while {[gets $channel line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {[llength $words] == 0} continue
  set command [lindex $words 0]
  if {![dict exists $arguments $command] || [llength $words] != [dict get $arguments $command]} {
    error "patch line $number cannot be read: $line"
  }
  if {$command eq "cell" && !$allow_base_change} {
    error "patch line $number adds cell [lindex $words 1], a change of the base layers;\
           the stage only carries it through with ECO_METAL_ALLOW_BASE_CHANGE=1"
  }
  lappend patch $number $words
}
close $channel
puts "ECO_METAL patch $::env(ECO_METAL_PATCH_FILE) lines [expr {[llength $patch] / 2}]"

# Released database
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_METAL_BASE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Cells, pins and wires of the base
proc metal_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Length in dbu and a listing of a net's routing, to tell a rerouted net
proc metal_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {0 {}}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set listing {}
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } else {
        set point [lrange [$decoder getPoint_ext] 0 1]
      }
      if {$last ne {}} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
      lappend listing $point
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set last {}
      lappend listing [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend listing [[$decoder getTechVia] getName]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend listing [[$decoder getVia] getName]
    } else {
      lappend listing $opcode
    }
  }
  return [list $length $listing]
}

proc metal_wires {block} {
  set wires {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set wires [$net getName] [metal_wire $net]
  }
  return $wires
}

set base_cells [metal_cells $block]
set base_pins [eco_net_pins]
set base_wires [metal_wires $block]
puts "ECO_METAL base $::env(ECO_METAL_BASE_ODB) cells [dict size $base_cells] nets [dict size $base_wires]"

# Edits
proc metal_inst {name} {
  if {[dict exists $::bound $name]} {
    return [dict get $::bound $name]
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance or bound spare $name"
  }
  return $inst
}

proc metal_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A spare is free while every output is open.
proc metal_spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# The spares and their tie nets are dont_touch, which odb enforces on every
# connect, so the flag is lifted for the move and set again after it.
proc metal_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    error "[$inst getName]/$pin is a supply pin"
  }
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  return $old
}

log_cmd global_route -start_incremental

set bound {}
set spares_used {}
set touched {}
set added {}
foreach {number words} $patch {
  lassign $words command first second third
  switch $command {
    use {
      if {[dict exists $bound $first]} {
        error "patch line $number: $first is bound already"
      }
      set near [metal_inst $third]
      lassign [metal_centre $near] near_x near_y
      set pattern "^spare_.+_${second}_\[0-9\]+\$"
      set chosen NULL
      set best 0
      foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        if {$inst in [dict values $bound] || ![metal_spare_free $inst]} continue
        lassign [metal_centre $inst] x y
        set distance [expr {abs($x - $near_x) + abs($y - $near_y)}]
        if {$chosen eq "NULL" || $distance < $best} {
          set chosen $inst
          set best $distance
        }
      }
      set best_um [expr {double($best) / $microns}]
      if {$chosen eq "NULL" || $best_um > $distance_limit} {
        if {$chosen eq "NULL"} {
          set message "patch line $number: no free $second spare in the database"
        } else {
          set message [format "patch line %d: the nearest free %s spare to %s is %s at %.1f um, over %s um" \
                         $number $second $third [$chosen getName] $best_um $distance_limit]
        }
        if {!$allow_base_change || ![dict exists $spare_cells $second]} {
          error $message
        }

        # A new cell of the kind beside the instance, a change of the base
        set master [[ord::get_db] findMaster [dict get $spare_cells $second]]
        set inst [odb::dbInst_create $block $master "eco_$first"]
        $inst setOrient [$near getOrient]
        $inst setLocation {*}[$near getLocation]
        $inst setPlacementStatus PLACED
        dict set added [$inst getName] $third
        dict set bound $first $inst
        puts "ECO_METAL BASE CHANGE $message, cell [$inst getName] added beside $third"
        continue
      }
      dict set bound $first $chosen
      dict incr spares_used $second
      puts [format "ECO_METAL use %s %s %s distance_um %.1f from %s" $first $second [$chosen getName] $best_um $third]
    }
    net {
      if {[$block findNet $first] ne "NULL"} {
        error "patch line $number: net $first exists"
      }
      odb::dbNet_create $block $first
      dict set touched $first 1
      puts "ECO_METAL net $first"
    }
    connect {
      set inst [metal_inst $first]
      set net [$block findNet $third]
      if {$net eq "NULL"} {
        error "patch line $number: no net $third"
      }
      set old [metal_connect $inst $second $net]
      set old_name [expr {$old eq "NULL" ? "open" : [$old getName]}]
      if {$old ne "NULL"} {
        dict set touched $old_name 1
      }
      dict set touched $third 1
      puts "ECO_METAL connect [$inst getName]/$second $old_name to $third"
    }
    cell {
      set master [[ord::get_db] findMaster $second]
      if {$master eq "NULL"} {
        error "patch line $number: no master $second"
      }
      if {[$block findInst $first] ne "NULL"} {
        error "patch line $number: instance $first exists"
      }
      set near [metal_inst $third]
      set inst [odb::dbInst_create $block $master $first]
      $inst setOrient [$near getOrient]
      $inst setLocation {*}[$near getLocation]
      $inst setPlacementStatus PLACED
      dict set added $first $third
      puts "ECO_METAL BASE CHANGE cell $first $second added beside $third"
    }
  }
}

# Added cells, base changes only
# Fillers within the added cells' width and two rows of each neighbour are
# taken out to make room, since several cells can go beside one instance.
# Every other cell is locked while the new ones are legalized, and the gaps
# left around them are filled again.
if {[dict size $added] > 0} {
  set fillers_removed 0
  set added_width 0
  dict for {name near_name} $added {
    incr added_width [[[$block findInst $name] getMaster] getWidth]
  }
  dict for {name near_name} $added {
    set inst [$block findInst $name]
    set near [$block findInst $near_name]
    lassign [metal_centre $near] x y
    set reach_x [expr {$added_width + $microns}]
    set reach_y [expr {2 * [[$inst getMaster] getHeight]}]
    foreach filler [$block getInsts] {
      if {[[$filler getMaster] getType] ne "CORE_SPACER"} continue
      set box [$filler getBBox]
      if {[$box xMax] > $x - $reach_x && [$box xMin] < $x + $reach_x
          && [$box yMax] > $y - $reach_y && [$box yMin] < $y + $reach_y} {
        odb::dbInst_destroy $filler
        incr fillers_removed
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  log_cmd filler_placement -prefix ECO_METAL_FILLER_ $::env(FILL_CELLS)
  check_placement
  global_connect

  # Access points of an added cell
  # The router below reuses the released access points and stops on a cell
  # without them (an assertion in its guide processing). An added cell takes
  # those of the nearest cell of its master and orientation that stands on
  # the same M1 tracks, which lie at the same offsets from its origin.
  set track_step [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M1]] getGridPatternX 0] 2]
  dict for {name near_name} $added {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set reference NULL
    foreach other [$block getInsts] {
      if {$other eq $inst || [$other getMaster] ne [$inst getMaster] || [$other getOrient] ne [$inst getOrient]} continue
      lassign [$other getLocation] other_x other_y
      if {($other_x - $x) % $track_step != 0} continue
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$reference eq "NULL" || $distance < $best} {
        set reference $other
        set best $distance
      }
    }
    if {$reference eq "NULL"} {
      error "no placed [[$inst getMaster] getName] on the same tracks as $name to take access points from"
    }
    $inst setPinAccessIdx [$reference getPinAccessIdx]
    foreach iterm [$inst getITerms] {
      set source [$reference findITerm [[$iterm getMTerm] getName]]
      foreach point [$source getPrefAccessPoints] {
        $iterm setAccessPoint [$point getMPin] $point
      }
    }
    puts "ECO_METAL BASE CHANGE cell $name takes the access points of [$reference getName]"
  }
  dict for {name near_name} $added {
    set inst [$block findInst $name]
    puts [format "ECO_METAL BASE CHANGE cell %s placed at %.3f %.3f um, fillers removed %d" $name \
            {*}[lmap value [$inst getLocation] {expr {double($value) / $microns}}] $fillers_removed]
  }
}

# Nets that lose every pin go, with their wires.
set removed_nets {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    lappend removed_nets $name
  }
}

# Each changed net has exactly one driver.
set changed [eco_changed_nets $base_pins]
foreach name $changed {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers > 1 || ($drivers == 0 && $loads > 0)} {
    error "net $name has $drivers drivers and $loads loads after the patch"
  }
}

# Nets freed by the design rule check of an earlier round
# The router does not apply every rule against the held wiring, so the check
# after the route can find markers on nets that it did not touch. Those nets
# are routed again with the changed ones in the next round.
set rerouted $changed
set freed_file $::env(RESULTS_DIR)/6_eco_metal_freed.txt
if {[file exists $freed_file]} {
  set channel [open $freed_file]
  foreach name [read -nonewline $channel] {
    if {[$block findNet $name] ne "NULL" && $name ni $rerouted} {
      lappend rerouted $name
    }
  }
  close $channel
}

set destroyed [eco_destroy_wires $rerouted]
puts "ECO_METAL nets_changed [llength $changed] nets_freed [expr {[llength $rerouted] - [llength $changed]}]\
      wires_destroyed $destroyed nets_removed [llength $removed_nets]"
log_cmd global_route -end_incremental

# Detailed routing, as in the shift pass of the post-route ECO
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/6_eco_metal_drc.rpt

# Every other net held as special wiring
# Left as they are, the unchanged nets were all routed again: the router's
# first pass ran over the whole die for 15 minutes and left 411 spacing
# violations on M1 and M2 far from the patch. The router takes special wiring
# as fixed shapes, so each routed net outside the patch is made special for
# the route, with its wiring copied as special wires. The router also deletes
# the ordinary wiring of special nets, so that is detached meanwhile and
# attached again after.
proc metal_hold {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  set wire [$net getWire]
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set extension [expr {$width / 2}]
      } else {
        lassign [$decoder getPoint_ext] x y extension
      }
      if {$last ne {} && ($x != [lindex $last 0] || $y != [lindex $last 1])} {
        lassign $last last_x last_y last_extension
        set half [expr {$width / 2}]
        if {$y == $last_y} {
          set box [list [expr {min($x, $last_x)}] [expr {$y - $half}] [expr {max($x, $last_x)}] [expr {$y + $half}]]
          set box [lreplace $box 0 0 [expr {[lindex $box 0] - ($x < $last_x ? $extension : $last_extension)}]]
          set box [lreplace $box 2 2 [expr {[lindex $box 2] + ($x < $last_x ? $last_extension : $extension)}]]
        } else {
          set box [list [expr {$x - $half}] [expr {min($y, $last_y)}] [expr {$x + $half}] [expr {max($y, $last_y)}]]
          set box [lreplace $box 1 1 [expr {[lindex $box 1] - ($y < $last_y ? $extension : $last_extension)}]]
          set box [lreplace $box 3 3 [expr {[lindex $box 3] + ($y < $last_y ? $last_extension : $extension)}]]
        }
        odb::dbSBox_create $swire $layer {*}$box NONE
      }
      set last [list $x $y $extension]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      odb::dbSBox_create $swire [$decoder getTechVia] [lindex $last 0] [lindex $last 1] NONE
      set layer [$decoder getLayer]
      set width [$layer getWidth]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      odb::dbSBox_create $swire [$decoder getVia] [lindex $last 0] [lindex $last 1] NONE
      set layer [$decoder getLayer]
      set width [$layer getWidth]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      # A patch, stored as four offsets from the last point
      set index [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
      lassign $last x y
      odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
    }
  }
  $wire detach
  $net setSpecial
  return [list $swire $wire]
}

# The router reads the global routes of special nets as well and stops on
# them (DRT-0218), so those of a held net are kept aside during the route.
proc metal_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  return $guides
}

proc metal_restore_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
    set box [odb::Rect]
    $box init $x1 $y1 $x2 $y2
    set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $connected
  }
}

# With the nets held, the router crashes while it writes the pins' access
# points back (a segfault in dbITerm::setAccessPoint), so it reuses those of
# the released database.
# A patch that only takes spares changes no net, and the router then stops
# on empty guides (DRT-0626), so it is not run.
set route_seconds 0
set violations 0
if {[llength $rerouted] > 0} {
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $rerouted} continue
    lappend held $net {*}[metal_hold $net] [metal_guides $net]
  }
  lappend route_args -no_pin_access
  puts "ECO_METAL nets_held [expr {[llength $held] / 4}]"

  set route_start [clock seconds]
  log_cmd detailed_route {*}$route_args
  set route_seconds [expr {[clock seconds] - $route_start}]
  foreach {net swire wire guides} $held {
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    metal_restore_guides $net $guides
  }
  set violations [drt::detailed_route_num_drvs]
  puts "ECO_METAL router_violations $violations"
  # A violation against a held net can only be mended with that net free. The
  # check of the written database names the nets, and the next round frees them.
  if {$violations > 0} {
    puts "ECO_METAL router left $violations violations to the next round"
  }
} else {
  puts "ECO_METAL no net to route"
}
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

# Rerouted nets and their wire length
set wires [metal_wires $block]
set length_before 0
set length_after 0
foreach name [concat $rerouted $removed_nets] {
  if {[dict exists $base_wires $name]} {
    incr length_before [lindex [dict get $base_wires $name] 0]
  }
  if {[dict exists $wires $name]} {
    incr length_after [lindex [dict get $wires $name] 0]
  }
}
puts "ECO_METAL nets_rerouted [llength $rerouted] [lsort $rerouted]"
set channel [open $::env(RESULTS_DIR)/6_eco_metal_nets.txt w]
puts $channel [lsort $rerouted]
close $channel
if {[llength $removed_nets] > 0} {
  puts "ECO_METAL nets_removed [llength $removed_nets] [lsort $removed_nets]"
}
puts [format "ECO_METAL wire_length_um before %.2f after %.2f" \
        [expr {double($length_before) / $microns}] [expr {double($length_after) / $microns}]]

# Every other net has its released wiring back
set others {}
dict for {name wire} $wires {
  if {$name in $rerouted} continue
  if {![dict exists $base_wires $name] || [lindex [dict get $base_wires $name] 1] ne [lindex $wire 1]} {
    lappend others $name
  }
}
puts [string trim "ECO_METAL other_nets_rewired [llength $others] [lrange [lsort $others] 0 19]"]

# Spares by kind
set kinds {}
dict for {kind count} $spares_used {
  lappend kinds "$kind $count"
}
puts [string trim "ECO_METAL spares_used [dict size $bound] [join $kinds {, }]"]

# Cells against the base
set cells [metal_cells $block]
set base_changes {}
dict for {name cell} $cells {
  if {![dict exists $base_cells $name]} {
    lappend base_changes "added $name"
  } elseif {[dict get $base_cells $name] ne $cell} {
    lappend base_changes "changed $name"
  }
}
dict for {name cell} $base_cells {
  if {![dict exists $cells $name]} {
    lappend base_changes "removed $name"
  }
}
if {[llength $base_changes] > 0} {
  puts "ECO_METAL BASE CHANGE cells [llength $base_changes]: [lrange $base_changes 0 19]"
  if {!$allow_base_change} {
    error "[llength $base_changes] cells differ from the base, the database is not written"
  }
} else {
  puts "ECO_METAL base_cells_unchanged [dict size $cells]"
}

# Database and constraints for the final report and the GDS
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_METAL_BASE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
puts "ECO_METAL route_time_s $route_seconds"
puts "ECO_METAL run_time_s [expr {[clock seconds] - $started}]"
