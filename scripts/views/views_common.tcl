# Shared procedures of the view scripts

proc views_fail { name message } {
  puts "ERROR: $message"
  puts "$name FAIL"
  exit 1
}

proc views_env { name variable { default "" } } {
  if { [info exists ::env($variable)] && [string trim $::env($variable)] != "" } {
    return [string trim $::env($variable)]
  }
  if { $default != "" } {
    return $default
  }
  views_fail $name "$variable is not set"
}

proc views_file { name path } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    views_fail $name "cannot read $path"
  }
  return $path
}

proc views_run { name args } {
  if { [catch { uplevel 1 $args } message] } {
    puts $::errorInfo
    views_fail $name "[lindex $args 0]: $message"
  }
  return $message
}

proc views_read_libraries { name libraries } {
  if { [llength $libraries] == 0 } {
    views_fail $name "no Liberty files given"
  }
  foreach library $libraries {
    views_run $name read_liberty [views_file $name $library]
  }
}

proc views_read_db { name path } {
  views_run $name read_db [views_file $name $path]
  set block [ord::get_db_block]
  if { $block == "NULL" } {
    views_fail $name "$path holds no block"
  }
  puts "database: $path"
  return $block
}

# Every cell with a function must have a Liberty view at the corner.
proc views_check_liberty { name block } {
  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if { [info exists seen($cell)] } {
      continue
    }
    set seen($cell) 1
    set signal 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni { POWER GROUND } } {
        set signal 1
      }
    }
    if { $signal && [get_lib_cells -quiet */$cell] == {} } {
      lappend missing $cell
    }
  }
  if { [llength $missing] > 0 } {
    views_fail $name "no Liberty view of [join [lrange $missing 0 9] {, }]"
  }
}
