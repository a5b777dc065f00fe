# Reference pin of each clock as the mode SDC sets it on the routed database,
# at one corner

proc fail {message} {
  puts "ERROR: $message"
  puts "HANDOFF_SDC_REFERENCE FAIL"
  exit 1
}

foreach name {HANDOFF_LIBS HANDOFF_ODB HANDOFF_SPEF HANDOFF_MODE HANDOFF_MODE_SDC HANDOFF_CLOCKS HANDOFF_REFERENCES} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}

# Design and the mode SDC as sign-off reads them
suppress_message STA 1212
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
read_sdc $::env(HANDOFF_MODE_SDC)

# The mode SDC's own choice of pin for each clock
set output [open $::env(HANDOFF_REFERENCES) w]
foreach clock $::env(HANDOFF_CLOCKS) {
  if {[catch { at_mean_arrival $clock } words]} {
    fail "at_mean_arrival $clock: $words"
  }
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    fail "at_mean_arrival $clock gives no reference pin: $words"
  }
  set pin [lindex $words $at+1]
  if {[catch { get_full_name $pin } name]} {
    set name $pin
  }
  if {[llength [get_pins -quiet $name]] != 1} {
    fail "the reference pin of $clock, $name, is no single pin"
  }
  puts $output "$clock\t$name"
  puts "reference: $clock $name"
}
close $output
puts "HANDOFF_SDC_REFERENCE PASS"
