# Spares of the walker3 cluster destroyed in memory, ties left in place

set block [ord::get_db_block]

# Holds come off the spares and their tie nets first, because odb refuses to
# destroy a dont_touch instance or to disconnect a dont_touch net. The nets
# are held again after.
set tie_nets {}
foreach net [$block getNets] {
  if { [string match spare_walker3_tie_* [$net getName]] } {
    $net setDoNotTouch 0
    lappend tie_nets $net
  }
}

set removed 0
foreach inst [$block getInsts] {
  if { [regexp {^spare_walker3_[a-z0-9]+_[0-9]+$} [$inst getName]] } {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
puts "removed $removed spares of walker3"
if { $removed == 0 } {
  error "no spare of walker3 to remove"
}
