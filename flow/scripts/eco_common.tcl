# Shared steps of the post-route ECO sessions

source $::env(SCRIPTS_DIR)/util.tcl

set ::eco_mode $::env(ECO_MODE)
set ::eco_corner_names {slow SS fast FF}

# Database and one mode's constraints
# OpenSTA here holds one SDC a session: the sign-off helper refuses a second
# reference-pin input delay on a port, so each mode is timed in its own run.
proc eco_load {odb} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  # M8 and M9 carry no resistance in the platform.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set ::clock_tree_built 1
  log_cmd source $::env(ECO_SDC)
  greenstone_free_scan_enable
  set_propagated_clock [all_clocks]
}

# The shift SDC holds scan_en at 1. OpenSTA then passes no clock edge through
# a clock gate, whose SE pin it drives, so every register behind a gate would
# go untimed here. scan_en is freed again: the flop's scan input is timed as
# before, and its functional input as well, at the shift clock.
proc greenstone_free_scan_enable {} {
  if { $::eco_mode == "shift" } {
    unset_case_analysis [get_ports scan_en]
    puts "scan_en freed from its case value for timing through the clock gates"
  }
}

# Extracted parasitics
# The technology LEF gives the cuts no resistance, so the platform's per-cut
# figures (setRC.tcl, in ohms here) are set for the extraction and then taken
# off again, which leaves the saved database as the flow wrote it. ASAP7 has
# one set of extraction rules, so one SPEF serves both corners.
proc eco_extract {spef} {
  set tech [ord::get_db_tech]
  set original {}
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    set cut [$tech findLayer $layer]
    dict set original $layer [$cut getResistance]
    $cut setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $spef
  dict for {layer ohms} $original { [$tech findLayer $layer] setResistance $ohms }
}

proc eco_read_spef {spef} {
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
}

# Timing figures
proc eco_worst {delay corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [$path slack] < [lindex $worst 0]} {
      set start [get_full_name [[[$path path] start_path] pin]]
      set worst [list [$path slack] $start [get_full_name [$path pin]]]
    }
  }
  if {$worst eq ""} {
    error "no $delay path at corner $corner"
  }
  return $worst
}

proc eco_hold_endpoints {corner limit_ps} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max $limit_ps] {
    dict set endpoints [get_full_name [$path pin]] 1
  }
  return [dict size $endpoints]
}

# Neither Liberty nor the SDC may limit fanout, and the fanout check of this
# OpenSTA crashes without a limit, so it is run only where one is set.
proc eco_fanout_violations {} {
  set limited 0
  foreach library [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    if {![catch {exec zgrep -q -w max_fanout $library}]} { set limited 1 }
  }
  if {![catch {exec grep -q set_max_fanout $::env(ECO_SDC)}]} { set limited 1 }
  if {!$limited} {
    return "0 (no limit)"
  }
  set report $::env(REPORTS_DIR)/5_4_eco_fanout.rpt
  report_check_types -max_fanout -violators > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  return [regexp -all {VIOLATED} $text]
}

proc eco_figures {stage} {
  set label "ECO $stage $::eco_mode"
  set margin $::env(ECO_HOLD_MARGIN)
  foreach corner $::env(CORNERS) {
    set corner_name [dict get $::eco_corner_names $corner]
    lassign [eco_worst min $corner] slack start end
    puts [format "%s %s hold_ps %.1f misses %d under_margin %d (%s to %s)" $label $corner_name \
            [expr {$slack * 1e12}] [eco_hold_endpoints $corner 0] [eco_hold_endpoints $corner $margin] $start $end]
    lassign [eco_worst max $corner] slack start end
    puts [format "%s %s setup_ps %.1f (%s to %s)" $label $corner_name [expr {$slack * 1e12}] $start $end]
  }
  puts "$label slew_violations [sta::max_slew_violation_count]"
  puts "$label capacitance_violations [sta::max_capacitance_violation_count]"
  puts "$label fanout_violations [eco_fanout_violations]"
}

# Cell counts by master, for the cells added by each session
proc eco_masters {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getName]
  }
  return $counts
}

proc eco_report_cells {stage before} {
  set after [eco_masters]
  foreach master [lsort [dict keys [dict merge $before $after]]] {
    set old [expr {[dict exists $before $master] ? [dict get $before $master] : 0}]
    set new [expr {[dict exists $after $master] ? [dict get $after $master] : 0}]
    if {$new != $old} {
      puts [format "ECO %s %s cells %s %+d" $stage $::eco_mode $master [expr {$new - $old}]]
    }
  }
}

# Pins and placement of every signal net, to find the nets to reroute
proc eco_net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                       [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc eco_destroy_wires {nets} {
  set destroyed 0
  set block [ord::get_db_block]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

proc eco_changed_nets {before} {
  set changed {}
  dict for {name terms} [eco_net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
      lappend changed $name
    }
  }
  return $changed
}

# Legalize only the cells this session added or resized
proc eco_detailed_placement {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc eco_inst_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Ports that meet logic directly
# An input needs only buffers on its net, an output a buffer as its driver.
# Clock ports are left to the tree.
proc eco_unbuffered_ports {} {
  set clock_nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_nets [get_full_name $source] }
  }
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in $clock_nets} continue
    set logic 0
    foreach iterm [$net getITerms] {
      set buffer [string match BUF* [[[$iterm getInst] getMaster] getName]]
      if {[$bterm getIoType] eq "INPUT" && !$buffer} { set logic 1 }
      if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && !$buffer} { set logic 1 }
    }
    if {$logic} { lappend found $bterm }
  }
  return $found
}

proc eco_buffer_ports {cell} {
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set buffered 0
  foreach bterm [eco_unbuffered_ports] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
    set sta_net [sta::find_net [[$bterm getNet] getName]]
    if {$sta_net eq "NULL"} {
      error "no timing net for port $name"
    }
    set net [get_full_name $sta_net]
    # An output's buffer drives the port alone, so that other loads of its
    # flop keep their wire. Should the port not pass as a load pin, the buffer
    # goes right after the driver instead.
    # Without names of its own, insert_buffer crashes on this hierarchical
    # database (odb makeNewInstName).
    set names [list -buffer_name eco_port_buffer_$::eco_mode$buffered -net_name eco_port_net_$::eco_mode$buffered]
    set inserted 0
    if {[$bterm getIoType] ne "INPUT"} {
      set inserted [expr {![catch {log_cmd insert_buffer -buffer_cell $cell -net $net \
                                     -load_pins [get_ports $name] -location $location {*}$names}]}]
    }
    if {!$inserted} {
      log_cmd insert_buffer -buffer_cell $cell -net $net -location $location {*}$names
    }
    puts "ECO port_buffer $::eco_mode $name $cell"
    incr buffered
  }
  return $buffered
}

# Clock gates over the slew target
# The resizer leaves clock nets alone, and the ICG cells are barred from the
# flow, so each gate is swapped by hand for the smallest size that meets the
# target at every corner.
proc eco_size_clock_gates {target_ps} {
  set resized 0
  foreach inst [get_cells -hierarchical -filter "ref_name =~ ICGx*"] {
    set pin [get_pins [get_full_name $inst]/GCLK]
    if {[get_property $pin slew_max] <= $target_ps} continue
    set master [get_property $inst ref_name]
    set chosen ""
    foreach strength {2 3 4 5} {
      set candidate [regsub {^ICGx[0-9p]+(DC)?_} $master "ICGx${strength}_"]
      if {[get_lib_cells -quiet */$candidate] eq ""} continue
      replace_cell $inst $candidate
      set chosen $candidate
      if {[get_property $pin slew_max] <= $target_ps} break
    }
    puts [format "ECO clock_gate %s %s %s to %s slew_ps %.1f" $::eco_mode [get_full_name $inst] \
            $master $chosen [get_property $pin slew_max]]
    incr resized
  }
  return $resized
}
