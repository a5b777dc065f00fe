# Scan procedures for the swap, the stitch and the floorplan check

# Instance paths of every pf_sync and pf_reset_sync, read from the module
# names that synthesis gave each copy (pf_sync$greenstone_pf.PATH).
proc greenstone_synchronizer_paths { } {
  set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v r]
  set paths {}
  while { [gets $netlist line] >= 0 } {
    if { [regexp {^module \\?(pf_sync|pf_reset_sync)\$[^.]+\.(\S+)} $line -> module path] } {
      lappend paths $path
    }
  }
  close $netlist
  if { [llength $paths] == 0 } {
    error "no pf_sync or pf_reset_sync found in the synthesized netlist"
  }
  return $paths
}

proc greenstone_is_synchronizer { inst_name paths } {
  set parent [string map {\\ "" / .} [file dirname $inst_name]]
  return [expr { [lsearch -exact $paths $parent] >= 0 }]
}

# Clock port that reaches a clock pin, through buffers, inverters and gates
proc greenstone_clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set inst [$driver getInst]
      set clock_pin [$inst findITerm CLK]
      if { $clock_pin != "NULL" } {
        set next [$clock_pin getNet]
      } else {
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] } {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}
