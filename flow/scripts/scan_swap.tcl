# Scan flop swap: every DFFHQN becomes the SDFH of the same drive and flavour

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set kept [greenstone_synchronizer_paths]
puts "Scan swap: synchronizers kept plain: $kept"

set scan_enable [[$block findBTerm scan_en] getNet]

# Shared tie-low for SI, replaced by the chains after global placement
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_si_low]
[$tie findITerm $tie_pin] connect $tie_net

set swapped 0
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.*)$} $name -> drive flavour] } {
    continue
  }
  if { [greenstone_is_synchronizer [$inst getName] $kept] } {
    incr plain
    continue
  }

  # Rebuild the instance on the scan master, keeping its name and nets.
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  set inst_name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $tie_net
  incr swapped
}

puts "Scan swap: $swapped flops swapped, $plain kept plain"
if { $swapped == 0 } {
  utl::error FLW 902 "Scan swap found no flop to swap."
}

# Rebuilt flops drop out of the timing exceptions held in memory, so the
# floorplan's SDC is copied from the source instead of written from memory.
proc ::orfs_write_sdc { output_file } {
  file copy -force $::env(GREENSTONE_SDC) $output_file
}
