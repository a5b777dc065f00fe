# greenstone_pf functional mode (ps, fF)

# clk_l2
create_clock -name clk_l2 -period 1111 [get_ports clk_l2]
set_clock_uncertainty -setup 33 [get_clocks clk_l2]
set_clock_uncertainty -hold 8 [get_clocks clk_l2]

# hclk
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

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
set_load 5 [get_ports {trn_ready pf_valid pf_line_addr[*]}]
set_load 10 [get_ports {hrdata[*] hreadyout hresp scan_out[*]}]

source /opt/signoff/sdc.tcl

# L2 training and prefetch ports
set l2_clock [at_mean_arrival clk_l2]
set l2_inputs [get_ports {trn_valid trn_line_addr[*] trn_pc_sig[*] pf_ready}]
set l2_outputs [get_ports {trn_ready pf_valid pf_line_addr[*]}]
set_input_delay {*}$l2_clock -max 500 $l2_inputs
set_input_delay {*}$l2_clock -min 0 $l2_inputs
set_output_delay {*}$l2_clock -max 445 $l2_outputs
set_output_delay {*}$l2_clock -min 0 $l2_outputs

# AHB-Lite, hresetn included
set ahb_clock [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*] hresetn}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$ahb_clock -max 2000 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 2000 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0 $ahb_outputs

# Scan ports
# Functional mode has no budget of its own for them, so they take the L2
# ports' figures. Chain 15 is on hclk.
set l2_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set l2_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$l2_clock -max 500 $l2_scan_inputs
set_input_delay {*}$l2_clock -min 0 $l2_scan_inputs
set_output_delay {*}$l2_clock -max 445 $l2_scan_outputs
set_output_delay {*}$l2_clock -min 0 $l2_scan_outputs
set_input_delay {*}$ahb_clock -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$ahb_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ahb_clock -max 445 [get_ports {scan_out[15]}]
set_output_delay {*}$ahb_clock -min 0 [get_ports {scan_out[15]}]

# scan_en
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Sign-off times this mode with scan off, as the tester holds it.
  set_input_delay {*}$l2_clock -max 500 [get_ports scan_en]
  set_input_delay {*}$l2_clock -min 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The flow leaves scan_en free so that it also repairs hold on the shift
  # paths. scan_en is static while either clock captures and is switched with
  # time to spare, so it gets no outside delay, which keeps its 6,000-load
  # tree from setting the functional clock. The two cross-clock pairings
  # through it are false for the same reason.
  set_input_delay {*}$l2_clock 0 [get_ports scan_en]
  set_input_delay {*}$ahb_clock 0 -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks clk_l2] -through [get_ports scan_en] -to [get_clocks hclk]
  set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk_l2]
}

# Asynchronous reset
# rst_l2_n is asynchronous at the pin and only enters the reset synchronizer.
# The input delay gives it an arrival, and the one-period bound replaces the
# clk_l2 check on it.
set_input_delay -clock clk_l2 0 [get_ports rst_l2_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_l2_n]
set_false_path -hold -from [get_ports rst_l2_n]

# Bridge levels
# The request, the acknowledge and each side's reset state cross into two-flop
# synchronizers. The clocks are asynchronous, so these paths are bounded to one
# clk_l2 period instead of timed, and have no hold check.
set l2_synchronizers [get_pins -hierarchical u_ahb_target/*_sync/stage1*/D]
set ahb_synchronizers [get_pins -hierarchical u_ahb_slave/*_sync/stage1*/D]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to $l2_synchronizers
set_false_path -hold -from [get_clocks hclk] -to $l2_synchronizers
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_l2] -to $ahb_synchronizers
set_false_path -hold -from [get_clocks clk_l2] -to $ahb_synchronizers

# Bridge data
# The held word address, write flag and write data (hclk to clk_l2) and the
# held read data (clk_l2 to hclk) are stable while the level that qualifies
# them is high, so they take the same bound as the levels.
set held_request [get_cells -hierarchical {u_ahb_slave/request_word* u_ahb_slave/request_write* u_ahb_slave/request_wdata*}]
set_max_delay 1111 -ignore_clock_latency -from $held_request -to [get_clocks clk_l2]
set_false_path -hold -from $held_request -to [get_clocks clk_l2]
set held_read [get_cells -hierarchical u_ahb_target/acknowledge_rdata*]
set_max_delay 1111 -ignore_clock_latency -from $held_read -to [get_clocks hclk]
set_false_path -hold -from $held_read -to [get_clocks hclk]
