# Static IR drop on VDD and VSS at each offset of the bump array

source [file join [file dirname [info script]] check_common.tcl]

set name IR_OFFSETS
set out [check_env $name IR_OUT]
file mkdir $out

# Design
# No Liberty is read. With Liberty loaded the solver adds the timer's own
# power estimate to every instance, macros included, on top of the power we
# give it.
set block [check_read_db $name [check_env $name IR_ODB]]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set supply [check_number $name IR_SUPPLY]

# Limits and macro power from the locked limits file
set limits_file [check_file $name [check_env $name IR_LIMITS]]
set limit ""
set macro_mw [dict create]
set stream [open $limits_file r]
while { [gets $stream line] >= 0 } {
  regsub {#.*$} $line {} line
  if { [regexp {^\s*ir_drop_pct\s*=\s*([0-9.eE+-]+)\s*$} $line -> value] } {
    set limit $value
  } elseif { [regexp {^\s*macro_mw\.([A-Za-z0-9_]+)\s*=\s*([0-9.eE+-]+)\s*$} $line -> macro value] } {
    dict set macro_mw $macro $value
  }
}
close $stream
if { $limit == "" } {
  check_fail $name "no ir_drop_pct in $limits_file"
}
if { [dict size $macro_mw] == 0 } {
  check_fail $name "no macro_mw entries in $limits_file"
}
set limit [check_number $name IR_LIMIT_PCT $limit]
puts "limit $limit% of $supply V on each net, macros [dict get $macro_mw] mW on top of the workload figure"

# Layer resistance
# The kit leaves M8 and M9 without resistance, which would make the top of
# the grid ideal. We give them the extraction rules' figure at minimum width,
# and check the conversion on M7, which the flow has already set.
set rules [check_file $name [check_env $name IR_RCX_RULES]]
set stream [open $rules r]
set text [read $stream]
close $stream
proc sheet_resistance { layer_name } {
  global text name
  set level [string range $layer_name 1 end]
  set pattern "Metal $level RESOVER 0\\s*\\nDIST count \[0-9\]+ width (\[0-9.\]+)\\s*\\n\\S+ \\S+ \\S+ (\[0-9.eE+-\]+)"
  if { ![regexp $pattern $text -> width value] } {
    check_fail $name "no resistance for $layer_name in the extraction rules"
  }
  # kohm per um at the given width
  return [expr { $value * 1000.0 * $width }]
}
set flow_m7 [[$tech findLayer M7] getResistance]
set rules_m7 [sheet_resistance M7]
if { abs($flow_m7 - $rules_m7) > 0.05 * $rules_m7 } {
  check_fail $name [format "M7 is %.4g ohm/sq in the database and %.4g by the rules" $flow_m7 $rules_m7]
}
foreach layer_name {M8 M9} {
  [$tech findLayer $layer_name] setResistance [sheet_resistance $layer_name]
}

# Every layer and cut that carries the grid needs a resistance.
set grid_layers [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    check_fail $name "no net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] } {
        if { [$shape getTechVia] != "NULL" } {
          set via [$shape getTechVia]
        } else {
          set via [$shape getBlockVia]
        }
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if { $layer != "NULL" && [$layer getType] == "CUT" } {
            dict set grid_layers [$layer getName] $layer
          }
        }
      } else {
        dict set grid_layers [[$shape getTechLayer] getName] [$shape getTechLayer]
      }
    }
  }
}
set resistances {}
foreach layer_name [lsort -dictionary [dict keys $grid_layers]] {
  set resistance [[dict get $grid_layers $layer_name] getResistance]
  if { !($resistance > 1e-6) } {
    check_fail $name "$layer_name carries the grid but has no resistance ($resistance)"
  }
  lappend resistances [format "%s %.4g" $layer_name $resistance]
}
puts "grid resistances (ohm/sq, ohm per cut): [join $resistances {, }]"

# Instance power from the sign-off power run
set power_file [check_file $name [check_env $name IR_INSTANCE_POWER]]
set stream [open $power_file r]
set header [split [string trimright [gets $stream] "\r"] "\t"]
set name_column -1
set power_column -1
set scale 0.0
set column 0
foreach field $header {
  set field [string tolower [string trim $field]]
  if { $name_column < 0 && $field in {instance inst name} } {
    set name_column $column
  }
  if { $power_column < 0 && [regexp {^(total|power|total_power)_(w|mw|uw|nw)$} $field -> kind unit] } {
    set power_column $column
    set scale [dict get {w 1.0 mw 1e-3 uw 1e-6 nw 1e-9} $unit]
  }
  incr column
}
if { $name_column < 0 || $power_column < 0 } {
  close $stream
  check_fail $name "$power_file: header '[join $header { | }]' names no instance column or no total power column with its unit"
}
set instance_power [dict create]
set line_number 1
while { [gets $stream line] >= 0 } {
  incr line_number
  if { [string trim $line] == "" } {
    continue
  }
  set fields [split [string trimright $line "\r"] "\t"]
  set instance [lindex $fields $name_column]
  set value [lindex $fields $power_column]
  if { $instance == "" || ![string is double -strict $value] || $value < 0 } {
    close $stream
    check_fail $name "$power_file line $line_number: cannot read '$line'"
  }
  dict set instance_power [string map {\\ ""} $instance] [expr { $value * $scale }]
}
close $stream
puts [format "%s: %d instances" $power_file [dict size $instance_power]]

# Every instance gets its power, so the solver estimates none itself. Only
# taps, fill and decap may be missing from the workload's list.
set total 0.0
set added 0.0
set missing {}
set matched 0
foreach inst [$block getInsts] {
  set key [string map {\\ ""} [$inst getName]]
  set class [check_cell_class $inst]
  if { [dict exists $instance_power $key] } {
    set power [dict get $instance_power $key]
    incr matched
  } elseif { $class in {tap fill} } {
    set power 0.0
  } else {
    lappend missing [$inst getName]
    continue
  }
  if { $class == "macro" } {
    set master [[$inst getMaster] getName]
    if { ![dict exists $macro_mw $master] } {
      check_fail $name "no macro_mw for $master ([$inst getName])"
    }
    set extra [expr { [dict get $macro_mw $master] * 1e-3 }]
    set power [expr { $power + $extra }]
    set added [expr { $added + $extra }]
  }
  # The solver takes a power of zero as unset, so taps and fill get a femtowatt.
  set_pdnsim_inst_power -inst [$inst getName] -power [expr { max($power, 1e-15) }]
  set total [expr { $total + $power }]
}
if { [llength $missing] > 0 } {
  check_fail $name "[llength $missing] instances have no power in $power_file, first [lrange $missing 0 4]"
}
puts [format "power %.3f mW, of which %.3f mW added to the macros, %d listed instances not in the database" \
  [expr { $total * 1e3 }] [expr { $added * 1e3 }] [expr { [dict size $instance_power] - $matched }]]

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Feed points
# A pad feeds its net wherever one of the net's top vias (M8 to M9) lies
# under it. A pad with none under it feeds nothing.
set pitch [check_number $name IR_BUMP_PITCH]
set pad [check_number $name IR_BUMP_SIZE]
set top_layer [check_env $name IR_BUMP_LAYER]
set offsets_x [check_env $name IR_OFFSETS_X]
set offsets_y [check_env $name IR_OFFSETS_Y]
set vias [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] } {
        continue
      }
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getBlockVia]
      }
      if { [[$via getTopLayer] getName] == $top_layer } {
        dict lappend vias $net_name [list [expr { ([$shape xMin] + [$shape xMax]) / 2.0 / $dbu }] \
          [expr { ([$shape yMin] + [$shape yMax]) / 2.0 / $dbu }]]
      }
    }
  }
  if { [llength [dict get $vias $net_name]] == 0 } {
    check_fail $name "$net_name has no via up to $top_layer"
  }
}

set die [$block getDieArea]
set die_left [expr { double([$die xMin]) / $dbu }]
set die_bottom [expr { double([$die yMin]) / $dbu }]
set die_right [expr { double([$die xMax]) / $dbu }]
set die_top [expr { double([$die yMax]) / $dbu }]
set half [expr { $pad / 2.0 }]
puts [format "die %.2f x %.2f um, pads %s um on a %s um checkerboard, fed at %s vias" \
  [expr { $die_right - $die_left }] [expr { $die_top - $die_bottom }] $pad $pitch $top_layer]

proc feed_points { offset_x offset_y } {
  global pitch half vias die_left die_bottom die_right die_top
  set points [dict create VDD {} VSS {}]
  set pads [dict create VDD 0 VSS 0]
  set first_column [expr { int(floor(($die_left - $half - $offset_x) / $pitch)) }]
  set last_column [expr { int(ceil(($die_right + $half - $offset_x) / $pitch)) }]
  set first_row [expr { int(floor(($die_bottom - $half - $offset_y) / $pitch)) }]
  set last_row [expr { int(ceil(($die_top + $half - $offset_y) / $pitch)) }]
  for { set column $first_column } { $column <= $last_column } { incr column } {
    for { set row $first_row } { $row <= $last_row } { incr row } {
      set net [expr { ($column + $row) % 2 == 0 ? "VDD" : "VSS" }]
      set x [expr { $die_left + $offset_x + $column * $pitch }]
      set y [expr { $die_bottom + $offset_y + $row * $pitch }]
      set under {}
      foreach point [dict get $vias $net] {
        lassign $point via_x via_y
        if { abs($via_x - $x) <= $half && abs($via_y - $y) <= $half } {
          lappend under $point
        }
      }
      if { [llength $under] > 0 } {
        dict incr pads $net
        dict set points $net [concat [dict get $points $net] $under]
      }
    }
  }
  return [list $pads $points]
}

# Read a voltage file and return the worst drop in volts and where it is.
proc worst_drop { path net_name } {
  global supply name
  if { ![file isfile $path] } {
    check_fail $name "the solver wrote no $path"
  }
  set stream [open $path r]
  set header [split [gets $stream] ","]
  set columns [lmap field $header { string tolower [string trim $field] }]
  set x_column [lsearch $columns "x location"]
  set y_column [lsearch $columns "y location"]
  set voltage_column [lsearch $columns voltage]
  if { $x_column < 0 || $y_column < 0 || $voltage_column < 0 } {
    close $stream
    check_fail $name "$path: header '$header' has no location or voltage"
  }
  set worst -1.0
  set place {}
  set count 0
  while { [gets $stream line] >= 0 } {
    set fields [split $line ","]
    set voltage [lindex $fields $voltage_column]
    if { ![string is double -strict $voltage] } {
      close $stream
      check_fail $name "$path: cannot read '$line'"
    }
    set drop [expr { $net_name == "VDD" ? $supply - $voltage : $voltage }]
    if { $drop > $worst } {
      set worst $drop
      set place [list [lindex $fields $x_column] [lindex $fields $y_column] [lindex $fields 0]]
    }
    incr count
  }
  close $stream
  if { $count == 0 } {
    check_fail $name "$path holds no voltage"
  }
  return [list $worst $place]
}

# Picture of a voltage file, 2 pixels per um, blue for no drop to red for the
# worst. Pixels with no pin stay grey.
proc write_map_png { path net_name png } {
  global supply die_left die_bottom die_right die_top
  set scale 2.0
  set width [expr { int(ceil(($die_right - $die_left) * $scale)) }]
  set height [expr { int(ceil(($die_top - $die_bottom) * $scale)) }]
  set drops [dict create]
  set peak 1e-9
  set stream [open $path r]
  gets $stream
  while { [gets $stream line] >= 0 } {
    lassign [lrange [split $line ","] 3 5] x y voltage
    set drop [expr { $net_name == "VDD" ? $supply - $voltage : $voltage }]
    set column [expr { min($width - 1, max(0, int(($x - $die_left) * $scale))) }]
    set row [expr { min($height - 1, max(0, $height - 1 - int(($y - $die_bottom) * $scale))) }]
    set key "$row,$column"
    if { ![dict exists $drops $key] || [dict get $drops $key] < $drop } {
      dict set drops $key $drop
    }
    set peak [expr { max($peak, $drop) }]
  }
  close $stream

  set pixels ""
  for { set row 0 } { $row < $height } { incr row } {
    append pixels [binary format c 0]
    for { set column 0 } { $column < $width } { incr column } {
      if { [dict exists $drops "$row,$column"] } {
        set level [expr { max(0.0, [dict get $drops "$row,$column"]) / $peak }]
        set red [expr { int(255 * min(1.0, 2.0 * $level)) }]
        set green [expr { int(255 * (1.0 - abs(2.0 * $level - 1.0))) }]
        set blue [expr { int(255 * max(0.0, 1.0 - 2.0 * $level)) }]
        append pixels [binary format ccc $red $green $blue]
      } else {
        append pixels [binary format ccc 60 60 60]
      }
    }
  }

  set chunk { { type data } {
    set body "$type$data"
    return "[binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]"
  } }
  set stream [open $png wb]
  puts -nonewline $stream "\x89PNG\r\n\x1a\n"
  puts -nonewline $stream [apply $chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
  puts -nonewline $stream [apply $chunk IDAT [zlib compress $pixels]]
  puts -nonewline $stream [apply $chunk IEND ""]
  close $stream
}

# Solve each offset
# offsets.tsv keeps each solved case at full precision for the hand-off report.
set cases {}
set unfed {}
set summary [open [file join $out offsets.tsv] w]
puts $summary "offset_x\toffset_y\tnet\tpads\tvias\tworst_drop_v\tx_um\ty_um\tinstance"
foreach offset_y $offsets_y {
  foreach offset_x $offsets_x {
    lassign [feed_points $offset_x $offset_y] pads points
    foreach net_name {VDD VSS} {
      set label "x${offset_x}_y${offset_y}_$net_name"
      set count [llength [dict get $points $net_name]]
      if { $count == 0 } {
        puts [format "offset x %2s y %2s %s: no pad over a via of the net, unfed" $offset_x $offset_y $net_name]
        lappend unfed $label
        continue
      }
      set source_file [file join $out $label.vsrc]
      set stream [open $source_file w]
      foreach point [dict get $points $net_name] {
        lassign $point x y
        puts $stream [format "%.4f,%.4f,0.1,%s" $x $y [expr { $net_name == "VDD" ? $supply : 0.0 }]]
      }
      close $stream
      set voltage_file [file join $out $label.voltage.csv]
      file delete $voltage_file
      if { [catch { analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $voltage_file \
                      -error_file [file join $out $label.errors] } message] } {
        check_fail $name "analyze_power_grid on $net_name at offset x $offset_x y $offset_y: $message"
      }
      lassign [worst_drop $voltage_file $net_name] drop place
      set percent [expr { 100.0 * $drop / $supply }]
      puts $summary [join [list $offset_x $offset_y $net_name [dict get $pads $net_name] $count \
        [format %.6f $drop] [lindex $place 0] [lindex $place 1] [lindex $place 2]] "\t"]
      puts [format "offset x %2s y %2s %s: %d pads, %3d vias, worst %.2f mV (%.3f%%) at %s, %s um (%s)" \
        $offset_x $offset_y $net_name [dict get $pads $net_name] $count [expr { $drop * 1e3 }] $percent \
        [lindex $place 0] [lindex $place 1] [lindex $place 2]]
      lappend cases [list $percent $label $voltage_file]
    }
  }
}
close $summary
if { [llength $cases] == 0 } {
  check_fail $name "no offset could be solved"
}

# Each rail's worst voltage file
foreach net_name {VDD VSS} {
  set rail_cases [lsearch -all -inline -glob $cases "* *_$net_name *"]
  if { [llength $rail_cases] > 0 } {
    set rail_file [lindex [lsort -real -decreasing -index 0 $rail_cases] 0 2]
    file copy -force $rail_file [file join $out worst_$net_name.voltage.csv]
  }
}

# Worst case and its map
set worst [lindex [lsort -real -decreasing -index 0 $cases] 0]
lassign $worst percent label voltage_file
file copy -force $voltage_file [file join $out worst.voltage.csv]
puts [format "worst %.3f%% of %s V at %s, limit %s%%, map %s" $percent $supply $label $limit \
  [file join $out worst.voltage.csv]]
puts [format "FIGURE ir_drop_offsets_pct %.3f" $percent]
if { [info exists ::env(IR_MAP_PNG)] && $::env(IR_MAP_PNG) != "" } {
  write_map_png $voltage_file [string range $label end-2 end] $::env(IR_MAP_PNG)
  puts "picture $::env(IR_MAP_PNG)"

  # Each rail at its own worst offset, beside the overall picture
  foreach net_name {VDD VSS} {
    set rail_cases [lsearch -all -inline -glob $cases "* *_$net_name *"]
    if { [llength $rail_cases] == 0 } {
      continue
    }
    lassign [lindex [lsort -real -decreasing -index 0 $rail_cases] 0] rail_percent rail_label rail_file
    set rail_png "[file rootname $::env(IR_MAP_PNG)]_$net_name.png"
    write_map_png $rail_file $net_name $rail_png
    puts [format "worst %s %.3f%% at %s, picture %s" $net_name $rail_percent $rail_label $rail_png]
  }
}

if { [llength $unfed] > 0 } {
  puts "unfed: [join $unfed {, }]"
}
check_verdict $name [expr { [llength $unfed] == 0 && $percent <= $limit }]
