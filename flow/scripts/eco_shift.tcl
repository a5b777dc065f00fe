# Shift pass: hold in the scan shift mode, then the one detailed route
source [file join [file dirname [info script]] eco_common.tcl]

eco_load $::env(ECO_DB)
eco_read_spef $::env(ECO_SPEF)
set_dont_use $::env(DONT_USE_CELLS)

set start_cells [eco_masters]
set start_masters [eco_inst_masters]
set start_pins [eco_net_pins]
log_cmd global_route -start_incremental

# Hold at both corners, ports as in the functional pass
puts "ECO ports_buffered $::eco_mode [eco_buffer_ports $::env(ECO_PORT_BUFFER)]"
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
puts "ECO hold_buffers $::eco_mode [rsz::hold_buffer_count]"

eco_detailed_placement $start_masters
set changed [eco_changed_nets $start_pins]
puts "ECO nets_changed $::eco_mode [llength $changed] wires_destroyed [eco_destroy_wires $changed]"
log_cmd global_route -end_incremental

eco_figures placed
eco_report_cells placed $start_cells

# Detailed routing
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set_propagated_clock [all_clocks]

# Every signal net routed again from its global route
# An incremental route of the changed nets alone stopped three times with
# DRT-1231 (a pin without an access point) on nets that the ECO did not touch,
# and its last attempt was left with 963 spacing violations on the gated
# subtrees' clock nets. The stage's global routes are kept in the database, so
# the router starts from those of every net, as in the routing stage.
set rerouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr rerouted }
}
log_cmd detailed_route {*}$route_args
set violations [drt::detailed_route_num_drvs]
puts "ECO nets_rerouted $::eco_mode $rerouted"
puts "ECO router_violations $violations"
if {$violations > 0} {
  error "detailed routing left $violations violations"
}
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

# Fillers and supplies
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} { incr fillers }
}
puts "ECO filler_cells $fillers"
log_cmd write_db $::env(ECO_OUTPUT)
