# greenstone_pf scan shift mode (ps, fF)

# Clocks
create_clock -name clk_l2 -period 10000 [get_ports clk_l2]
set_clock_uncertainty -setup 120 [get_clocks clk_l2]
set_clock_uncertainty -hold 8 [get_clocks clk_l2]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Shift mode is entered by holding scan_en high.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# clk_l2 ports, chains 0 to 14 among them
# The tester holds rst_l2_n steady while it shifts, so the reset pin takes
# the shift budget like any other input.
set l2_clock [at_mean_arrival clk_l2]
set l2_inputs [get_ports {trn_valid trn_line_addr[*] trn_pc_sig[*] pf_ready scan_en rst_l2_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set l2_outputs [get_ports {trn_ready pf_valid pf_line_addr[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$l2_clock -max 4000 $l2_inputs
set_input_delay {*}$l2_clock -min 0 $l2_inputs
set_output_delay {*}$l2_clock -max 4000 $l2_outputs
set_output_delay {*}$l2_clock -min 0 $l2_outputs

# hclk ports, chain 15 among them
set ahb_clock [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*] hresetn scan_in[15]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[15]}]
set_input_delay {*}$ahb_clock -max 4000 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 4000 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0 $ahb_outputs

# Bridge levels
# The clocks stay asynchronous in shift, and the crossing synchronizers are
# kept out of the chains, so their inputs keep the functional bound.
set l2_synchronizers [get_pins -hierarchical u_ahb_target/*_sync/stage1*/D]
set ahb_synchronizers [get_pins -hierarchical u_ahb_slave/*_sync/stage1*/D]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to $l2_synchronizers
set_false_path -hold -from [get_clocks hclk] -to $l2_synchronizers
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_l2] -to $ahb_synchronizers
set_false_path -hold -from [get_clocks clk_l2] -to $ahb_synchronizers

# Bridge data
# The held words cross between the clocks as in the functional mode and take
# the same bound. While scan_en is high the receiving flops load their scan
# input, so these D pins capture nothing in shift.
set held_request [get_cells -hierarchical {u_ahb_slave/request_word* u_ahb_slave/request_write* u_ahb_slave/request_wdata*}]
set_max_delay 1111 -ignore_clock_latency -from $held_request -to [get_clocks clk_l2]
set_false_path -hold -from $held_request -to [get_clocks clk_l2]
set held_read [get_cells -hierarchical u_ahb_target/acknowledge_rdata*]
set_max_delay 1111 -ignore_clock_latency -from $held_read -to [get_clocks hclk]
set_false_path -hold -from $held_read -to [get_clocks hclk]
