# greenstone_pf, the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                       # twice the planned 50,000 instances

[timing]
max_delay_ns = 1.111                 # crossings and the asynchronous reset, one clk_l2 period

[limits]
ir_drop_pct = 2.4                    # 3% per rail at 1.25 times the virus power, as static drop is linear in current

[routing]
top_layer = "M7"                     # signal and clock routing M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry power only

[power]
corner = "SS"                        # targets stand at SS, 0.63 V, 100 C
macro_mw.fakeram_256x64 = 1.0
macro_mw.fakeram7_256x32 = 0.6

# Clocks, functional mode
[[timing.clock]]
name = "clk_l2"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# Clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# L2 training and prefetch ports
[[timing.port]]
name = ["trn_*", "pf_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# AHB-Lite
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Intake rate from the workload run
[[goal]]
figure = "bench_train_events_per_kcycle"
min = 500

# Outline at RTL freeze: 54% utilization of the frozen netlist's cell area
# (5,734.8 um2) and the macros' LEF area (7,022.4 um2), 5.5:1, site and row
# rounding, 2.16 um die margins: 364.824 x 69.930 um
[[goal]]
figure = "die_area_um2"
max = 25520
