# Placement checks: constraints, macros and supplies, fatal on any miss

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Constraints that name nothing: read the SDC again and keep every warning
sta::redirect_string_begin
read_sdc $::env(GREENSTONE_SDC)
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages
foreach line [split $sdc_messages "\n"] {
  if { [string match {*WARNING STA-*} $line] || [string match {*ERROR STA-*} $line] } {
    lappend failures "constraints: $line"
  }
}

# Unconstrained endpoints and the rest of check_setup
sta::redirect_string_begin
check_setup -verbose
set setup_messages [sta::redirect_string_end]
puts $setup_messages
if { [string trim $setup_messages] != "" } {
  lappend failures "check_setup: [lindex [split [string trim $setup_messages] \n] 0]"
}

# Macros: inside the core, on the site and row grid, fixed, and apart
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if { ![$inst isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  if { ([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % [[$row getSite] getHeight] != 0 } {
    lappend failures "macro $name is off the placement grid at [$box xMin] [$box yMin]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if { [llength $macros] != 12 } {
  lappend failures "found [llength $macros] macros instead of 12"
}

# Supplies: every net passes check_power_grid, and every supply pin is on one.
# Cells are not legal on their rows yet, so the grid is checked as at the
# floorplan, with the fixed macros and taps on it.
foreach net_name {VDD VSS} {
  sta::redirect_string_begin
  set result [catch { check_power_grid -floorplanning -net $net_name -error_file $::env(REPORTS_DIR)/3_3_power_grid_$net_name.rpt } message]
  set grid_messages [sta::redirect_string_end]
  puts $grid_messages
  if { $result != 0 || $message == 0 } {
    lappend failures "check_power_grid $net_name: $message"
  }
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      incr floating
    }
  }
}
if { $floating > 0 } {
  lappend failures "$floating supply pins are on no net"
}

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "PLACE CHECK FAILED: $failure"
  }
  write_db $::env(RESULTS_DIR)/3_3_place_gp-failed.odb
  utl::error FLW 951 "[llength $failures] placement checks failed."
}
puts "Placement checks passed."
