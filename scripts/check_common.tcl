# Shared procedures of the layout checks

# Verdict
proc check_fail { name message } {
  puts "ERROR: $message"
  puts "$name FAIL"
  exit 1
}

proc check_verdict { name passed } {
  if { $passed } {
    puts "$name PASS"
    exit 0
  }
  puts "$name FAIL"
  exit 1
}

# Settings from the environment
proc check_env { name variable { default "" } } {
  if { [info exists ::env($variable)] && [string trim $::env($variable)] != "" } {
    return [string trim $::env($variable)]
  }
  if { $default != "" } {
    return $default
  }
  check_fail $name "$variable is not set"
}

proc check_number { name variable { default "" } } {
  set value [check_env $name $variable $default]
  if { ![string is double -strict $value] } {
    check_fail $name "$variable is '$value', not a number"
  }
  return $value
}

proc check_file { name path } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    check_fail $name "cannot read $path"
  }
  return $path
}

# Database
proc check_read_db { name path } {
  check_file $name $path
  if { [catch { read_db $path } message] } {
    check_fail $name "read_db $path: $message"
  }
  set block [ord::get_db_block]
  if { $block == "NULL" } {
    check_fail $name "$path holds no block"
  }
  puts "database: $path"
  return $block
}

proc check_read_libraries { name libraries } {
  if { [llength $libraries] == 0 } {
    check_fail $name "no Liberty files given"
  }
  foreach library $libraries {
    check_file $name $library
    if { [catch { read_liberty $library } message] } {
      check_fail $name "read_liberty $library: $message"
    }
  }
}

proc check_area_um2 { block master } {
  set dbu [$block getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# Cell classes
# Taps, fill and decap are physical only: they have no function and draw no
# switching current. Fill and decap are only known after the final stage, so
# they are recognised by LEF class as well as by the kit's names.
proc check_cell_class { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return macro
  }
  set type [$master getType]
  set cell [$master getName]
  if { $type == "CORE_WELLTAP" || [string match TAPCELL* $cell] } {
    return tap
  }
  if { $type in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* $cell] || [string match DECAP* $cell] } {
    return fill
  }
  return cell
}
