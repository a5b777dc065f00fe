# Setup and hold slack of every greenstone_pf port at one corner, from the
# hand-off SDC in OpenSTA or from the mode SDC as sign-off reads it in openroad

proc fail {message} {
  puts "ERROR: $message"
  puts "HANDOFF_SDC_SLACKS FAIL"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return [string trim $::env($name)]
}

proc readable {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "cannot read $path"
  }
  return $path
}

proc run {args} {
  if {[catch { uplevel #0 $args } message]} {
    fail "[lindex $args 0]: $message"
  }
}

set side [setting HANDOFF_SIDE]
set mode [setting HANDOFF_MODE]
set handoff_sdc [readable [setting HANDOFF_SDC]]
set figures [setting HANDOFF_FIGURES]
puts "side $side, mode $mode"

# Liberty
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}
foreach library [setting HANDOFF_LIBS] {
  run read_liberty [readable $library]
}

# Design and constraints
# The hand-off side has nothing but the netlist, its parasitics and the
# hand-off SDC. The sign-off side reads the database and the mode SDC with
# clock_tree_built and SIGNOFF_MODE set, as sign-off does. The mode SDC
# sources the sign-off helper itself.
if {$side eq "handoff"} {
  run read_verilog [readable [setting HANDOFF_NETLIST]]
  run link_design greenstone_pf
  run read_spef [readable [setting HANDOFF_SPEF]]
  puts "== sdc"
  run read_sdc $handoff_sdc
  puts "== end of sdc"
} elseif {$side eq "signoff"} {
  run read_db [readable [setting HANDOFF_ODB]]
  run read_spef [readable [setting HANDOFF_SPEF]]
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  puts "== sdc"
  run read_sdc [readable [setting HANDOFF_MODE_SDC]]
  puts "== end of sdc"
} else {
  fail "HANDOFF_SIDE is '$side', not handoff or signoff"
}

# Object queries of the hand-off SDC
# Each is counted on this side's design, so that a pattern that finds other
# objects in the netlist than in the database shows up.
set queries {}
interp create reader
reader alias unknown apply {{name args} {
  if {[regexp {^(get|all)_} $name]} {
    dict set ::queries [list $name {*}$args] 1
  }
  return ""
}}
set channel [open $handoff_sdc]
set text [read $channel]
close $channel
if {[catch { reader eval $text } message]} {
  fail "cannot parse $handoff_sdc: $message"
}
interp delete reader

set output [open $figures w]
foreach query [lsort [dict keys $queries]] {
  if {[catch { llength [uplevel #0 $query] } count]} {
    set count error
  }
  puts $output "query\t$count\t$query"
}

# Port slacks
# A port's slack is the worst over the timed paths from it (an input) or to
# it (an output), in ps. A port on no timed path is written as "none". The
# pin slack of the port itself is not used: OpenSTA gives a dangling input
# port the negative of its arrival there, and a clock port the slack of the
# clock network.
proc slack {port direction side} {
  set ends {}
  if {$direction ne "output"} {
    lappend ends {*}[find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  if {$direction ne "input"} {
    lappend ends {*}[find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  if {![llength $ends]} {
    return none
  }
  set worst [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
  if {![string is double -strict $worst] || abs($worst) > 1e20} {
    return none
  }
  return [format %.3f $worst]
}
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set direction [get_property $port direction]
  if {$direction ni {input output inout bidirect tristate}} continue
  dict set ports [get_full_name $port] [list $port $direction]
}
foreach name [lsort -dictionary [dict keys $ports]] {
  lassign [dict get $ports $name] port direction
  puts $output "port\t$name\t$direction\t[slack $port $direction max]\t[slack $port $direction min]"
}
close $output
puts "ports: [dict size $ports], queries: [dict size $queries]"
puts "HANDOFF_SDC_SLACKS PASS"
