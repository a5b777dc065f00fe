# Hand-off SDC of each mode, in plain SDC, for timing greenstone_pf flat
# Run with tclsh. It starts one openroad session for each mode and corner.

set scripts [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $scripts]]

proc fail {message} {
  puts "ERROR: $message"
  puts "HANDOFF_SDC FAIL"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default ne ""} {
    return $default
  }
  fail "$name is not set"
}

set views [setting VIEWS_DIR]
set odb [setting VIEWS_ODB]
set spef [setting VIEWS_SPEF]
set modes [setting VIEWS_MODES "func shift"]
set threads [setting VIEWS_THREADS 4]
set corners [dict create SS [setting VIEWS_SS_LIBS] FF [setting VIEWS_FF_LIBS]]
set work $views/work
file mkdir $work
foreach path [list $odb $spef {*}[concat {*}[dict values $corners]]] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "cannot read $path"
  }
}

# Reading a mode SDC
# The mode SDC is evaluated in an interpreter whose SDC commands only record
# themselves. Object queries come back as tokens that print as the query, and
# at_mean_arrival hands back the clock with a placeholder for its reference
# pin. A source outside constraints/ is the sign-off SDC helper, which the
# interpreter stands in for, so it is skipped.
namespace eval record {
  variable queries {}
  variable lines {}
  variable clocks {}
  variable constraints {}

  proc token {text} {
    variable queries
    lappend queries $text
    return "\x01[expr {[llength $queries] - 1}]"
  }

  proc query {name args} {
    return [token [word_list [list $name {*}$args]]]
  }

  proc reference {clock} {
    return "\x02$clock"
  }

  # One argument as SDC text; a placeholder becomes the clock's pin or nothing.
  proc word {value pins} {
    variable queries
    if {[regexp {^\x01(\d+)$} $value -> index]} {
      return "\[[lindex $queries $index]\]"
    }
    if {[regexp {^\x02(.+)$} $value -> clock]} {
      return "\[[list get_pins [dict get $pins $clock]]\]"
    }
    if {[string match "*\[\x01\x02\]*" $value]} {
      error "cannot print '$value': an object list is used as something other than a whole argument"
    }
    return [list $value]
  }

  proc word_list {words {pins {}}} {
    return [join [lmap value $words { word $value $pins }]]
  }

  proc command {name args} {
    variable lines
    variable clocks
    variable queries
    if {$name eq "create_clock"} {
      set at [lsearch -exact $args -name]
      set source [regexp {^\x01(\d+)$} [lindex $args end] -> index]
      if {$at >= 0} {
        set clock [lindex $args $at+1]
      } elseif {$source} {
        set clock [lindex [lindex $queries $index] end]
      } else {
        error "create_clock without -name or source"
      }
      dict set clocks $clock 1
      lappend lines [list command [list $name {*}$args]]
      if {$source} {
        lappend lines [list command [list set_propagated_clock [query get_clocks $clock]]]
      }
      return
    }
    lappend lines [list command [list $name {*}$args]]
  }

  proc at_mean_arrival {clock} {
    variable clocks
    if {![dict exists $clocks $clock]} {
      error "at_mean_arrival: no clock $clock has been created"
    }
    return [list -clock $clock -reference_pin [reference $clock]]
  }

  proc source_file {file} {
    variable constraints
    set file [file normalize $file]
    if {[string first $constraints/ $file] != 0} {
      return
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    interp eval reader $text
  }
}

proc read_mode {mode} {
  set file $::root/constraints/greenstone_pf_$mode.sdc
  if {![file isfile $file]} {
    fail "no SDC at $file"
  }
  set record::queries {}
  set record::lines {}
  set record::clocks {}
  set record::constraints [file normalize $::root/constraints]

  # Sign-off runs with SIGNOFF_MODE set, and its branch is the one handed off.
  set ::env(SIGNOFF_MODE) $mode
  interp create reader
  reader hide source
  foreach name {
    create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_transition
    set_clock_uncertainty set_propagated_clock set_clock_sense set_sense set_units
    set_timing_derate set_driving_cell set_input_transition set_load set_fanout_load
    set_input_delay set_output_delay set_case_analysis set_logic_zero set_logic_one
    set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing
    set_max_transition set_max_capacitance set_max_fanout group_path
  } {
    reader alias $name record::command $name
  }
  foreach name {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers current_design
  } {
    reader alias $name record::query $name
  }
  reader alias at_mean_arrival record::at_mean_arrival
  reader alias source record::source_file

  # Top-level commands one at a time, so that the comments between them are kept
  set channel [open $file]
  set text [read $channel]
  close $channel
  set chunk ""
  set number 0
  foreach line [split $text \n] {
    incr number
    append chunk $line \n
    if {![info complete $chunk]} continue
    set trimmed [string trim $chunk]
    set chunk ""
    if {$trimmed eq ""} {
      lappend record::lines blank
    } elseif {[string index $trimmed 0] eq "#"} {
      lappend record::lines [list comment $trimmed]
    } elseif {[catch { reader eval $trimmed } message]} {
      interp delete reader
      fail "constraints/greenstone_pf_$mode.sdc, command ending on line $number: $message"
    }
  }
  interp delete reader
  unset ::env(SIGNOFF_MODE)
  if {[string trim $chunk] ne ""} {
    fail "constraints/greenstone_pf_$mode.sdc ends inside a command"
  }
  return $record::lines
}

# The commands as SDC text, with the reference pins given or left out
proc sdc_text {lines pins} {
  set text {}
  foreach line $lines {
    if {[lindex $line 0] ne "command"} continue
    set words [lindex $line 1]
    if {![dict size $pins]} {
      set at [lsearch -exact $words -reference_pin]
      if {$at >= 0} {
        set words [lreplace $words $at $at+1]
      }
    }
    lappend text [record::word_list $words $pins]
  }
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  fconfigure $channel -translation lf
  puts -nonewline $channel $text
  close $channel
}

# Clock arrivals at the registers, one openroad session for each mode and corner
proc arrivals {mode corner libraries sdc} {
  set output $::work/handoff_sdc_arrivals_${mode}_[string tolower $corner].tsv
  set log [file rootname $output].log
  file delete $output
  puts "== arrivals, $mode at $corner"
  set ::env(HANDOFF_LIBS) $libraries
  set ::env(HANDOFF_ODB) $::odb
  set ::env(HANDOFF_SPEF) $::spef
  set ::env(HANDOFF_SDC) $sdc
  set ::env(HANDOFF_ARRIVALS) $output
  if {[catch { exec openroad -exit -no_init -threads $::threads $::scripts/handoff_sdc_arrivals.tcl > $log 2>@1 } message]} {
    fail "the arrival session of $mode at $corner failed ($message), see $log"
  }
  set channel [open $log]
  set last [lindex [split [string trim [read $channel]] \n] end]
  close $channel
  if {$last ne "HANDOFF_SDC_ARRIVALS PASS"} {
    fail "the arrival session of $mode at $corner ended without its verdict, see $log"
  }

  # {clock {pin {early late}}} in picoseconds
  set found {}
  set channel [open $output]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] clock pin early late
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      fail "$output has a line without its early and late arrival: $line"
    }
    dict set found $clock $pin [list $early $late]
  }
  close $channel
  return $found
}

# The reference pin of each clock as the mode SDC chooses it on this
# database, one openroad session for each corner: {clock pin}
proc references {mode corner libraries clocks} {
  set output $::work/handoff_sdc_references_${mode}_[string tolower $corner].tsv
  set log [file rootname $output].log
  file delete $output
  puts "== reference pins, $mode at $corner"
  set ::env(HANDOFF_LIBS) $libraries
  set ::env(HANDOFF_ODB) $::odb
  set ::env(HANDOFF_SPEF) $::spef
  set ::env(HANDOFF_MODE) $mode
  set ::env(HANDOFF_MODE_SDC) $::root/constraints/greenstone_pf_$mode.sdc
  set ::env(HANDOFF_CLOCKS) $clocks
  set ::env(HANDOFF_REFERENCES) $output
  if {[catch { exec openroad -exit -no_init -threads $::threads $::scripts/handoff_sdc_reference.tcl > $log 2>@1 } message]} {
    fail "the reference session of $mode at $corner failed ($message), see $log"
  }
  set channel [open $log]
  set last [lindex [split [string trim [read $channel]] \n] end]
  close $channel
  if {$last ne "HANDOFF_SDC_REFERENCE PASS"} {
    fail "the reference session of $mode at $corner ended without its verdict, see $log"
  }
  set found {}
  set channel [open $output]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] clock pin
    dict set found $clock $pin
  }
  close $channel
  foreach clock $clocks {
    if {![dict exists $found $clock]} {
      fail "$output gives no reference pin for $clock"
    }
  }
  return $found
}

# The mode SDC takes, at each corner, the register clock pin nearest that
# corner's mean arrival, and one plain SDC can name only one pin. The pin
# chosen here is the one whose early and late arrivals at SS and at FF lie
# nearest those of the mode SDC's pin of the same corner:
# {pin worst_offset {corner {mean pin_arrival registers}}}, arrivals midway
# between early and late.
proc nearest {clock chosen measured} {
  set targets {}
  foreach corner {SS FF} {
    set target [dict get $chosen $corner $clock]
    if {![dict exists $measured $corner $clock $target]} {
      fail "the mode SDC's pin $target of $clock has no arrival at $corner"
    }
    dict set targets $corner [dict get $measured $corner $clock $target]
  }
  set best {}
  foreach pin [lsort [dict keys [dict get $measured SS $clock]]] {
    if {![dict exists $measured FF $clock $pin]} continue
    set offset 0.0
    foreach corner {SS FF} {
      foreach side {0 1} {
        set away [expr {abs([lindex [dict get $measured $corner $clock $pin] $side] - [lindex [dict get $targets $corner] $side])}]
        set offset [expr {max($offset, $away)}]
      }
    }
    if {$best eq "" || $offset < [lindex $best 1]} {
      set best [list $pin $offset]
    }
  }
  if {$best eq ""} {
    fail "no register pin of $clock is clocked at both corners"
  }
  set figures {}
  foreach corner {SS FF} {
    set times [dict values [dict get $measured $corner $clock]]
    set early [tcl::mathop::+ {*}[lmap time $times {lindex $time 0}]]
    set late [tcl::mathop::+ {*}[lmap time $times {lindex $time 1}]]
    set mean [expr {($early + $late) / (2.0 * [llength $times])}]
    lassign [dict get $measured $corner $clock [lindex $best 0]] pin_early pin_late
    dict set figures $corner [list $mean [expr {($pin_early + $pin_late) / 2}] [llength $times]]
  }
  return [list {*}$best $figures]
}

# The hand-off SDC must read alone in any STA tool.
proc check_text {mode text} {
  foreach line [split $text \n] {
    if {[regexp -nocase {signoff|at_mean_arrival|clock_tree_built|::env|(^|[\s\{"])/(opt|var|work|home|tmp|usr|root)\M} $line]} {
      fail "greenstone_pf_$mode.sdc names something of this machine: $line"
    }
    if {[string index $line 0] eq "#" || $line eq ""} continue
    if {[lindex [split $line] 0] in {source set if proc eval}} {
      fail "greenstone_pf_$mode.sdc holds a Tcl command: $line"
    }
    if {[string first "{*}" $line] >= 0 || [string first "\$" [regsub -all {\{[^{}]*\}} $line {}]] >= 0} {
      fail "greenstone_pf_$mode.sdc holds a Tcl variable or expansion: $line"
    }
    if {![info complete $line]} {
      fail "greenstone_pf_$mode.sdc holds an incomplete command: $line"
    }
  }
}

foreach mode $modes {
  set lines [read_mode $mode]

  # Constraints without the reference pins, for measuring the clock tree
  set unreferenced $work/handoff_sdc_${mode}_unreferenced.sdc
  write_file $unreferenced "[join [sdc_text $lines {}] \n]\n"
  set measured {}
  dict for {corner libraries} $corners {
    dict set measured $corner [arrivals $mode $corner $libraries $unreferenced]
  }

  # Reference pins
  set used {}
  foreach clock [dict keys $record::clocks] {
    foreach line $lines {
      if {[lindex $line 0] eq "command" && [lsearch -exact [lindex $line 1] "\x02$clock"] >= 0} {
        lappend used $clock
        break
      }
    }
  }
  set chosen {}
  dict for {corner libraries} $corners {
    dict set chosen $corner [references $mode $corner $libraries $used]
  }
  set pins {}
  set notes {}
  foreach clock $used {
    lassign [nearest $clock $chosen $measured] pin offset figures
    dict set pins $clock $pin
    set note [list \
      "# Budgets on $clock count from the clock at the port registers, taken as the" \
      "# mean arrival over the $clock registers. The reference pin is the register" \
      "# clock pin whose early and late arrivals lie nearest those of the pin nearest" \
      "# the mean at each corner." \
      "#   corner  registers  mean (ps)  reference pin (ps)"]
    dict for {corner figure} $figures {
      lassign $figure mean arrival count
      lappend note [format "#   %-6s  %9d  %9.2f  %18.2f" $corner $count $mean $arrival]
    }
    dict set notes $clock $note
    puts [format "reference: %s %s %s (SS %s, FF %s), %.3f ps from them at worst" $mode $clock $pin \
      [dict get $chosen SS $clock] [dict get $chosen FF $clock] $offset]
  }

  # Hand-off text
  # The units block follows the title comment, and each clock's note comes
  # right before the first budget that counts from its pin.
  set text [list "# Generated by make views (scripts/views/handoff_sdc.tcl) from constraints/greenstone_pf_$mode.sdc and the routed greenstone_pf database. Do not edit."]
  set units [list "" "# Units" \
    "# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty files." \
    "set_units -time ps -capacitance fF"]
  set blank 0
  foreach line $lines {
    switch -- [lindex $line 0] {
      blank {
        if {$units ne ""} {
          lappend text {*}$units
          set units ""
        }
        set blank 1
      }
      comment {
        if {$blank} { lappend text "" }
        set blank 0
        lappend text {*}[split [lindex $line 1] \n]
      }
      command {
        if {$blank} { lappend text "" }
        set blank 0
        dict for {clock note} $notes {
          if {[lsearch -exact [lindex $line 1] "\x02$clock"] >= 0} {
            lappend text {*}$note
            dict unset notes $clock
          }
        }
        lappend text {*}[sdc_text [list $line] $pins]
      }
    }
  }
  if {$units ne ""} {
    set text [linsert $text 1 {*}$units]
  }
  set text "[join $text \n]\n"
  check_text $mode $text
  write_file $views/greenstone_pf_$mode.sdc $text
  puts "sdc: greenstone_pf_$mode.sdc, [llength [sdc_text $lines {}]] commands"
}
puts "HANDOFF_SDC PASS"
