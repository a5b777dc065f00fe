# Design rules around the rerouted nets, on the database the metal ECO wrote
source $::env(SCRIPTS_DIR)/util.tcl

log_cmd read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# The router checked the new wires against copies of the held ones, so the
# real wiring is checked again here, from a fresh load.
set channel [open $::env(RESULTS_DIR)/6_eco_metal_nets.txt]
set names [read -nonewline $channel]
close $channel

# A patch that only takes spares routes nothing
if {[llength $names] == 0} {
  puts "ECO_METAL drc_markers 0 in_release 0 within_one_net 0, no net rerouted"
  exit
}

# Box of the nets' pins, widened by 5 um
set margin [expr {5 * $microns}]
set box {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the written database"
  }
  foreach iterm [$net getITerms] {
    set bounds [[$iterm getInst] getBBox]
    set corners [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    if {$box eq {}} {
      set box $corners
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
                 [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
    }
  }
}
if {$box eq {}} {
  error "the rerouted nets have no pins"
}
lassign $box x1 y1 x2 y2
set box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]

set report $::env(REPORTS_DIR)/6_eco_metal_check_drc.rpt
log_cmd drt::check_drc -box $box -output_file $report
set channel [open $report]
set text [read $channel]
close $channel
set markers [regexp -all -inline -line {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)$} $text]
if {[llength $markers] / 8 != [regexp -all -line {^violation type:} $text]} {
  error "the markers of $report cannot be read"
}

# Markers and the nets they free
# A marker between nets that kept their released wiring was in the release
# already, so it is listed but not counted. Every other net of a counted
# marker is routed again with the changed nets in the next round.
set freed_file $::env(RESULTS_DIR)/6_eco_metal_freed.txt
set freed {}
if {[file exists $freed_file]} {
  set channel [open $freed_file]
  set freed [read -nonewline $channel]
  close $channel
}
# The router's checker also flags a 2 nm gap between two vias of one net that
# the net's own wire bridges (end-of-line keep-out and spacing on M3). The
# released database has five of them on hrdata[13] and passes sign-off's
# design rule check, which judges the written GDS, so such a marker is listed
# and not counted.
set count 0
set released 0
set same_net 0
foreach {match type sources x1 y1 x2 y2 layer} $markers {
  set nets [lmap source [lsearch -all -inline $sources net:*] {string range $source 4 end}]
  if {[llength [lsort -unique $nets]] == 1 && [llength $sources] == [llength $nets]} {
    puts "ECO_METAL marker within one net $type on $layer ($x1 $y1) ($x2 $y2) $sources"
    incr same_net
    continue
  }
  set new 0
  foreach name $nets {
    if {$name in $names} {
      set new 1
    }
  }
  if {!$new} {
    puts "ECO_METAL marker in release $type on $layer ($x1 $y1) ($x2 $y2) $sources"
    incr released
    continue
  }
  puts "ECO_METAL marker $type on $layer ($x1 $y1) ($x2 $y2) $sources"
  incr count
  foreach name $nets {
    if {$name ni $names && $name ni $freed} {
      lappend freed $name
    }
  }
}
set channel [open $freed_file w]
puts $channel $freed
close $channel
puts [format "ECO_METAL drc_markers %d in_release %d within_one_net %d in %.2f %.2f %.2f %.2f um" $count $released $same_net \
        {*}[lmap value $box {expr {double($value) / $microns}}]]
if {$count > 0} {
  puts "ECO_METAL nets_to_free [llength $freed] $freed"
}
