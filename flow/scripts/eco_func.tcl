# Functional pass: clock gates, port buffers, slew and hold repair, placement
source [file join [file dirname [info script]] eco_common.tcl]

eco_load $::env(ECO_DB)
eco_read_spef $::env(ECO_SPEF)
set_dont_use $::env(DONT_USE_CELLS)

# Fillers out, incremental global routing on
log_cmd remove_fillers
set start_cells [eco_masters]
set start_masters [eco_inst_masters]
set start_pins [eco_net_pins]
log_cmd global_route -start_incremental

# SRAM clock gates
puts "ECO clock_gates_resized $::eco_mode [eco_size_clock_gates $::env(ECO_CLOCK_GATE_SLEW)]"

# Port buffers
# They go in ahead of hold repair, which then counts their delay.
puts "ECO ports_buffered $::eco_mode [eco_buffer_ports $::env(ECO_PORT_BUFFER)]"

# Slew, capacitance and fanout
# New nets have no wires until routed, so the resizer times them by pin load
# alone (EST-0027).
repair_design_helper
puts "ECO repair_design_buffers $::eco_mode [rsz::repair_design_buffer_count]"

# Hold at both corners
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
puts "ECO hold_buffers $::eco_mode [rsz::hold_buffer_count]"

# Legalization and global routes of the changed nets
eco_detailed_placement $start_masters
set changed [eco_changed_nets $start_pins]
puts "ECO nets_changed $::eco_mode [llength $changed] wires_destroyed [eco_destroy_wires $changed]"
log_cmd global_route -end_incremental

eco_figures placed
eco_report_cells placed $start_cells
log_cmd write_db $::env(ECO_OUTPUT)
