# Distance from the control registers to the nearest unused spare of each kind

source [file join [file dirname [info script]] check_common.tcl]

set name SPARES
set limit [check_number $name SPARES_DISTANCE_UM]
set cells_file [check_env $name SPARES_CELLS \
  [file normalize [file join [file dirname [info script]] .. flow scripts spare_cells.tcl]]]
if { [catch { source [check_file $name $cells_file] } message] } {
  check_fail $name "$cells_file: $message"
}
set block [check_read_db $name [check_env $name SPARES_ODB]]

# Kinds and clusters
if { [llength $::greenstone_spare_kinds] == 0 || [llength $::greenstone_spare_kinds] % 3 != 0 } {
  check_fail $name "$cells_file gives no kinds as kind, cell and count"
}
if { [llength $::greenstone_spare_clusters] == 0 || [llength $::greenstone_spare_clusters] % 3 != 0 } {
  check_fail $name "$cells_file gives no clusters as cluster, clock and prefixes"
}
set kinds {}
foreach { kind cell count } $::greenstone_spare_kinds {
  if { ![string is integer -strict $count] || $count < 1 } {
    check_fail $name "spare kind $kind has a count of '$count'"
  }
  lappend kinds $kind
  set kind_cell($kind) $cell
  set kind_count($kind) $count
}
set clusters {}
foreach { cluster clock prefixes } $::greenstone_spare_clusters {
  lappend clusters $cluster
}

# A bad case can edit the database in memory here.
if { [info exists ::env(SPARES_EDIT)] && $::env(SPARES_EDIT) != "" } {
  set edit [check_file $name $::env(SPARES_EDIT)]
  if { [catch { source $edit } message] } {
    check_fail $name "$edit: $message"
  }
  puts "edited by $edit"
}

set dbu [$block getDbUnitsPerMicron]
proc spare_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

# Tie nets of every cluster
set tie_nets [dict create]
set ties_present 0
set ties_held 0
set unheld {}
foreach cluster $clusters {
  foreach tie $::greenstone_spare_ties {
    dict set tie_nets "spare_${cluster}_tie_$tie" 1
    set inst [$block findInst "spare_${cluster}_tielo_$tie"]
    if { $inst == "NULL" } {
      continue
    }
    incr ties_present
    if { [$inst isDoNotTouch] } {
      incr ties_held
    } else {
      lappend unheld [$inst getName]
    }
  }
}

# A spare is unused while every input is tied off. The clock pin of a flop
# is on its domain's clock, or on a leaf of the tree once that is built.
proc spare_unused { inst tie_nets } {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] != "INPUT" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return 0
    }
    if { [dict exists $tie_nets [$net getName]] } {
      continue
    }
    if { [$master isSequential] && [$mterm getName] == "CLK" && [$net getSigType] == "CLOCK" } {
      continue
    }
    return 0
  }
  return 1
}

# Spares and control registers
foreach kind $kinds {
  set present($kind) 0
  set held($kind) 0
  set unused($kind) {}
}
foreach cluster $clusters {
  set in_cluster($cluster) 0
}
set registers {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if { [regexp {^spare_(.+)_([a-z0-9]+)_([0-9]+)$} $inst_name -> cluster kind index] } {
    if { ![info exists in_cluster($cluster)] || ![info exists kind_cell($kind)] } {
      continue
    }
    incr present($kind)
    incr in_cluster($cluster)
    if { [$inst isDoNotTouch] } {
      incr held($kind)
    } else {
      lappend unheld $inst_name
    }
    if { [[$inst getMaster] getName] == $kind_cell($kind) && [spare_unused $inst $tie_nets] } {
      lappend unused($kind) [concat [spare_centre $inst] [list $inst_name]]
    }
    continue
  }
  if { [[$inst getMaster] isSequential] && [string first {$_SDFF} $inst_name] >= 0 && ![string match spare_* $inst_name] } {
    lappend registers [concat [spare_centre $inst] [list $inst_name]]
  }
}
set spares 0
foreach kind $kinds {
  incr spares $present($kind)
}
if { $spares == 0 } {
  check_fail $name "no spare cell in the database"
}
if { [llength $registers] == 0 } {
  check_fail $name "no control register (\$_SDFF) in the database"
}
puts [format "registers %d control flip-flops, %d clusters, limit %s um" \
  [llength $registers] [llength $clusters] $limit]
puts [format "ties %d of %d present, %d held" $ties_present \
  [expr { [llength $clusters] * [llength $::greenstone_spare_ties] }] $ties_held]

# Worst nearest distance of each kind
set passed 1
set worst_all 0.0
foreach kind $kinds {
  set expected [expr { [llength $clusters] * $kind_count($kind) }]
  set summary [format "spares %-5s %-20s present %3d of %3d, unused %3d, held %3d" $kind $kind_cell($kind) \
    $present($kind) $expected [llength $unused($kind)] $held($kind)]
  if { $present($kind) < $expected } {
    append summary ", short"
    set passed 0
  }
  if { $held($kind) < $present($kind) } {
    append summary ", not all held"
    set passed 0
  }
  if { [llength $unused($kind)] == 0 } {
    puts "$summary, none unused"
    set passed 0
    continue
  }
  set worst -1.0
  foreach register $registers {
    lassign $register register_x register_y register_name
    set nearest -1.0
    foreach spare $unused($kind) {
      lassign $spare spare_x spare_y spare_name
      set distance [expr { abs($register_x - $spare_x) + abs($register_y - $spare_y) }]
      if { $nearest < 0 || $distance < $nearest } {
        set nearest $distance
        set nearest_name $spare_name
      }
    }
    if { $nearest > $worst } {
      set worst $nearest
      set worst_register $register_name
      set worst_spare $nearest_name
    }
  }
  set worst_um [expr { $worst / $dbu }]
  set worst_all [expr { max($worst_all, $worst_um) }]
  set line [format "%s, worst %.2f um from %s to %s" $summary $worst_um $worst_register $worst_spare]
  if { $worst_um > $limit } {
    append line ", over the limit"
    set passed 0
  }
  puts $line
}

# Clusters emptied and spares free to be changed
foreach cluster $clusters {
  if { $in_cluster($cluster) == 0 } {
    puts "cluster $cluster has no spares"
    set passed 0
  }
}
if { [llength $unheld] > 0 } {
  puts "spares not held (dont_touch): [llength $unheld]"
  foreach inst_name [lrange $unheld 0 4] {
    puts "  $inst_name"
  }
  set passed 0
}
puts [format "FIGURE spare_distance_um %.2f" $worst_all]

check_verdict $name $passed
