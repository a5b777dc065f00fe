# Abstract, netlists and parasitics of greenstone_pf from the routed database

source [file join [file dirname [info script]] views_common.tcl]

set name VIEWS_PHYSICAL
set views [views_env $name VIEWS_DIR]
set block [views_read_db $name [views_env $name VIEWS_ODB]]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# Straps above the signal layers
set strap_layers {M8 M9}
set signal_layers {M1 M2 M3 M4 M5 M6 M7}

# Resistance of the straps
# The platform gives M8 and M9 none. We take the extraction rules' values, as
# the flow's final report does.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Abstract
# write_abstract_lef obstructs every layer over the whole block and gives the
# supplies only their M9 pin shapes. We keep the obstructions on M1 to M7,
# and make the M8 and M9 straps the pins of VDD and VSS, so that the top can
# strap onto them.
set raw $views/greenstone_pf.raw.lef
set lef $views/greenstone_pf.lef
views_run $name write_abstract_lef -bloat_occupied_layers $raw

proc micron { value dbu } {
  set digits [expr { int(ceil(log10($dbu))) }]
  set text [format %.*f $digits [expr { double($value) / $dbu }]]
  return [string trimright [string trimright $text 0] .]
}

set supply_rects [dict create]
foreach net_name { VDD VSS } {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    views_fail $name "the database has no net $net_name"
  }
  set rects {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { $layer in $strap_layers } {
        lappend rects [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if { [[$bterm getNet] getName] != $net_name } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if { $layer in $strap_layers } {
          lappend rects [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  dict set supply_rects $net_name [lsort -unique $rects]
}

set channel [open $raw]
set lines [split [read $channel] "\n"]
close $channel
set output {}
set section ""
foreach line $lines {
  if { [regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line -> net_name] } {
    set section supply
    lappend output $line
    continue
  }
  if { $section == "supply" } {
    if { [regexp {^\s*PORT\s*$} $line] } {
      lappend output $line
      foreach layer $strap_layers {
        lappend output "      LAYER $layer ;"
        foreach rect [dict get $supply_rects $net_name] {
          lassign $rect rect_layer x0 y0 x1 y1
          if { $rect_layer == $layer } {
            lappend output "        RECT  [micron $x0 $dbu] [micron $y0 $dbu] [micron $x1 $dbu] [micron $y1 $dbu] ;"
          }
        }
      }
      set section supply_port
    } else {
      lappend output $line
    }
    continue
  }
  if { $section == "supply_port" } {
    if { [regexp {^\s*END\s*$} $line] } {
      lappend output $line
      set section ""
    }
    continue
  }
  if { [regexp {^\s*OBS\s*$} $line] } {
    set section obs
    lappend output $line
    continue
  }
  if { $section == "obs" } {
    if { [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] } {
      set keep [expr { $layer in $signal_layers }]
    } elseif { [regexp {^\s*END\s*$} $line] } {
      set section ""
      set keep 1
    }
    if { $keep } {
      lappend output $line
    }
    continue
  }
  lappend output $line
}
set channel [open $lef w]
puts -nonewline $channel [join $output "\n"]
close $channel
file delete $raw

# Abstract check
# Read back: each signal pin on its database layer, shape and side, the
# supplies on M8 and M9 alone, and obstructions on exactly M1 to M7.
set channel [open $lef]
set text [read $channel]
close $channel
set pins [dict create]
set obstructions {}
set current ""
foreach line [split $text "\n"] {
  if { [regexp {^\s*PIN\s+(\S+)} $line -> current] } {
    dict set pins $current {}
    set layer ""
  } elseif { [regexp {^\s*END\s+(\S+)} $line -> ended] && $ended == $current } {
    set current ""
  } elseif { [regexp {^\s*OBS\s*$} $line] } {
    set current OBS
  } elseif { [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] } {
    if { $current == "OBS" } {
      lappend obstructions $layer
    }
  } elseif { [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1] && $current ni { "" OBS } } {
    dict lappend pins $current [list $layer \
      [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]]
  }
}
if { $obstructions != $signal_layers } {
  views_fail $name "the abstract obstructs [join $obstructions {, }], not exactly M1 to M7"
}
set die [$block getDieArea]
set sides [dict create]
set signal_count 0
foreach bterm [$block getBTerms] {
  set pin_name [$bterm getName]
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  if { ![dict exists $pins $pin_name] } {
    views_fail $name "the abstract has no pin $pin_name"
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if { [$box xMin] == [$die xMin] } {
        set side left
      } elseif { [$box xMax] == [$die xMax] } {
        set side right
      } elseif { [$box yMin] == [$die yMin] } {
        set side bottom
      } elseif { [$box yMax] == [$die yMax] } {
        set side top
      } else {
        views_fail $name "pin $pin_name does not touch the die's edge"
      }
      dict incr sides "[[$box getTechLayer] getName] $side"
    }
  }
  if { [lsort [dict get $pins $pin_name]] != [lsort $expected] } {
    views_fail $name "pin $pin_name is [dict get $pins $pin_name] in the abstract, $expected in the database"
  }
  incr signal_count
}
foreach net_name { VDD VSS } {
  if { ![dict exists $pins $net_name] } {
    views_fail $name "the abstract has no pin $net_name"
  }
  set layers [lsort -unique [lmap rect [dict get $pins $net_name] { lindex $rect 0 }]]
  if { $layers != $strap_layers } {
    views_fail $name "pin $net_name is on [join $layers {, }], not on M8 and M9"
  }
  foreach layer $strap_layers {
    set count [llength [lsearch -all -index 0 [dict get $pins $net_name] $layer]]
    puts "abstract: $net_name on $layer, $count straps"
  }
}
if { ![regexp {USE POWER} $text] || ![regexp {USE GROUND} $text] } {
  views_fail $name "the abstract gives no power or ground use"
}
puts "abstract: $signal_count signal pins, [join [lmap {key count} $sides { format {%s %s} $count $key }] {, }]"
puts "abstract: obstructions on [join $obstructions {, }]"

# Netlists
# The LVS netlist keeps taps, fill and decap with their supply pins. The
# simulation and STA netlist drops every cell without a function.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    set signal 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni { POWER GROUND } } {
        set signal 1
      }
    }
    if { !$signal || [string match CORE_SPACER $type] || [string match CORE_WELLTAP $type] \
         || [string match ENDCAP* $type] || [string match CORE_ANTENNACELL $type] } {
      lappend physical_only [$master getName]
    }
  }
}
set physical_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $physical_only } {
    incr physical_count
  }
}
set inst_count [llength [$block getInsts]]
views_run $name write_verilog -include_pwr_gnd $views/greenstone_pf.lvs.v
views_run $name write_verilog -remove_cells $physical_only $views/greenstone_pf.v
puts "instances: $inst_count, $physical_count of them physical only"

# Each netlist must hold exactly its share of the instances.
proc count_instances { name path } {
  set count 0
  set channel [open $path]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> cell] && $cell != "module" } {
      incr count
    }
  }
  close $channel
  return $count
}
set lvs_count [count_instances $name $views/greenstone_pf.lvs.v]
set sim_count [count_instances $name $views/greenstone_pf.v]
puts "greenstone_pf.lvs.v: $lvs_count instances"
puts "greenstone_pf.v: $sim_count instances"
if { $lvs_count != $inst_count } {
  views_fail $name "greenstone_pf.lvs.v has $lvs_count instances, the database $inst_count"
}
if { $sim_count != $inst_count - $physical_count } {
  views_fail $name "greenstone_pf.v has $sim_count instances, not [expr { $inst_count - $physical_count }]"
}

# Parasitics
# The kit's rules hold a single corner (DensityModel 0), so one SPEF serves
# the slow and the fast timing views alike.
set rules [views_file $name [views_env $name VIEWS_RCX_RULES]]
set spef [views_env $name VIEWS_SPEF]
define_process_corner -ext_model_index 0 X
views_run $name extract_parasitics -ext_model_file $rules
views_run $name write_spef $spef
file delete -force greenstone_pf.totCap
views_file $name $spef
puts "parasitics: $spef"
puts "$name PASS"
