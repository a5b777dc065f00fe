# Clock arrival at every register clock pin of greenstone_pf, at one corner

proc fail {message} {
  puts "ERROR: $message"
  puts "HANDOFF_SDC_ARRIVALS FAIL"
  exit 1
}

foreach name {HANDOFF_LIBS HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC HANDOFF_ARRIVALS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}

# Design as sign-off reads it
suppress_message STA 1212
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# Arrivals are searched for on the first report, so one is asked for first.
report_worst_slack -max -digits 3

# Register clock pins
# The SRAMs are left out, and so are the clock gates, which are no registers
# to OpenSTA. Each pin's early and late rise from the clock's rising edge
# are written. A register clocked through an inversion is
# not handled and stops the run.
set output [open $::env(HANDOFF_ARRIVALS) w]
set count 0
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \^(?:min|max) (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock edge]} continue
      if {$edge ne "^"} {
        fail "[get_full_name $pin] is clocked through an inversion"
      }
      dict lappend times $clock $side [$path arrival]
    }
    $paths finish
  }
  dict for {clock sides} [lsort -stride 2 -index 0 $times] {
    set early {}
    set late {}
    foreach {side time} $sides {
      lappend [expr {$side eq "min" ? "early" : "late"}] $time
    }
    if {![llength $early] || ![llength $late]} continue
    set early [tcl::mathfunc::min {*}$early]
    set late [tcl::mathfunc::max {*}$late]
    puts $output [format "%s\t%s\t%.6f\t%.6f" $clock [get_full_name $pin] [expr {$early * 1e12}] [expr {$late * 1e12}]]
    incr count
  }
}
close $output
if {$count == 0} {
  fail "no register clock pin has a propagated clock"
}
puts "register clock pins: $count"
puts "HANDOFF_SDC_ARRIVALS PASS"
