# Spare cell kinds and clusters, read by the outline, the insertion and the checks

# Kind, cell and count in each cluster
# ASAP7 has no 2:1 multiplexer cell. Synthesis builds each one from an AO22
# with an inverter on the select, so the mux spares are AO22s.
set ::greenstone_spare_kinds {
  dff   DFFHQNx1_ASAP7_75t_L 4
  nand2 NAND2x1_ASAP7_75t_R  4
  nor2  NOR2x1_ASAP7_75t_R   4
  and2  AND2x2_ASAP7_75t_R   2
  or2   OR2x2_ASAP7_75t_R    2
  nand3 NAND3x1_ASAP7_75t_R  2
  nor3  NOR3x1_ASAP7_75t_R   2
  aoi21 AOI21x1_ASAP7_75t_R  2
  oai21 OAI21x1_ASAP7_75t_R  2
  aoi22 AOI22x1_ASAP7_75t_R  2
  oai22 OAI22x1_ASAP7_75t_R  2
  mux2  AO22x1_ASAP7_75t_R   4
  xor2  XOR2x1_ASAP7_75t_R   2
  xnor2 XNOR2x1_ASAP7_75t_R  2
  inv   INVx1_ASAP7_75t_R    4
  buf   BUFx2_ASAP7_75t_R    2
}

# Two tie cells a cluster: one for the flops' data inputs, one for the gates
set ::greenstone_spare_tie TIELOx1_ASAP7_75t_R
set ::greenstone_spare_ties {flops gates}

# Cluster, free clock of its flops, and the instance prefixes of its region
set ::greenstone_spare_clusters {
  intake    clk_l2 {u_train/u_intake/}
  index     clk_l2 {u_train/u_index/}
  pair0     clk_l2 {u_train/u_history/g_bank[0].u_arbiter/ u_train/u_history/g_bank[1].u_arbiter/}
  pair1     clk_l2 {u_train/u_history/g_bank[2].u_arbiter/ u_train/u_history/g_bank[3].u_arbiter/}
  pair2     clk_l2 {u_train/u_history/g_bank[4].u_arbiter/ u_train/u_history/g_bank[5].u_arbiter/}
  pair3     clk_l2 {u_train/u_history/g_bank[6].u_arbiter/ u_train/u_history/g_bank[7].u_arbiter/}
  walker0   clk_l2 {u_train/g_walker[0].u_walker/}
  walker1   clk_l2 {u_train/g_walker[1].u_walker/}
  walker2   clk_l2 {u_train/g_walker[2].u_walker/}
  walker3   clk_l2 {u_train/g_walker[3].u_walker/}
  walker4   clk_l2 {u_train/g_walker[4].u_walker/}
  walker5   clk_l2 {u_train/g_walker[5].u_walker/}
  replay    clk_l2 {u_replay/}
  filter    clk_l2 {u_filter/}
  queue     clk_l2 {u_issue_queue/}
  registers clk_l2 {u_registers/}
  bridge    clk_l2 {u_ahb_target/}
  bridge_h  hclk   {u_ahb_slave/}
}

# Instance name of spare number index of a kind
proc greenstone_spare_name { cluster kind index } {
  return "spare_${cluster}_${kind}_${index}"
}

# Cell area of the spares over every cluster, ties included
proc greenstone_spare_area { db } {
  set area 0.0
  set clusters [expr { [llength $::greenstone_spare_clusters] / 3 }]
  foreach { kind cell count } $::greenstone_spare_kinds {
    set master [$db findMaster $cell]
    if { $master == "NULL" } {
      error "no spare cell $cell"
    }
    set area [expr { $area + $clusters * $count * [greenstone_master_area $master] }]
  }
  set tie [$db findMaster $::greenstone_spare_tie]
  set area [expr { $area + $clusters * [llength $::greenstone_spare_ties] * [greenstone_master_area $tie] }]
  return $area
}

proc greenstone_master_area { master } {
  set dbu [[[$master getLib] getTech] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
