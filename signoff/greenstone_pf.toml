# greenstone_pf sign-off configuration
include = "signoff/greenstone_pf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/greenstone_pf/base/1_2_yosys.v"
odb = "build/flow/results/asap7/greenstone_pf/base/6_final.odb"
gds = "build/flow/results/asap7/greenstone_pf/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/greenstone_pf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/greenstone_pf_shift.sdc"]

# Macros
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# Workload for power
[power]
workload = "test=workload"
# Bump feed points at the worst of the eight array offsets (x 25 um, y 25 um):
# the M8 to M9 vias under each 16 um pad of the checkerboard, as written by
# make ir-offsets (scripts/check_ir_offsets.tcl) for the route_w6u database.
sources.VDD = [["M9", 32.3600, 28.9600], ["M9", 32.3600, 18.1600], ["M9", 19.8600, 28.9600], ["M9", 19.8600, 18.1600], ["M9", 132.3600, 28.9600], ["M9", 132.3600, 18.1600], ["M9", 119.8600, 28.9600], ["M9", 119.8600, 18.1600], ["M9", 232.3600, 28.9600], ["M9", 232.3600, 18.1600], ["M9", 219.8600, 28.9600], ["M9", 219.8600, 18.1600], ["M9", 332.3600, 28.9600], ["M9", 332.3600, 18.1600], ["M9", 319.8600, 28.9600], ["M9", 319.8600, 18.1600]]
sources.VSS = [["M9", 79.1600, 25.7600], ["M9", 179.1600, 25.7600], ["M9", 279.1600, 25.7600]]

# Scan ports in functional mode
# The specification gives them no functional budget, so they take the L2
# ports' figures, and the flow repairs the chain ends from the same file.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.445]

# Crossings between clk_l2 and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_ahb_target.acknowledge"]
reason = "request and acknowledge levels of the four-phase bridge, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_l2_n"]
to = ["u_l2_reset.stage1"]
modes = ["func"]
reason = "asynchronous reset pin into its two-flop synchronizer, asserted and released on clk_l2 edges"

[[crossing]]
scheme = "reset"
from = ["u_ahb_slave.settle[0]", "u_ahb_target.running"]
reason = "each domain's reset state, seen by the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_word", "u_ahb_slave.request_write", "u_ahb_slave.request_wdata", "u_ahb_target.acknowledge_rdata"]
reason = "held address, write flag, write data and read data, stable while the synchronized level that loads them is high"

# AHB-Lite inputs that the register port does not need
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock"]
reason = "the register port answers every word access alike, so burst type, protection and lock are ignored, as AHB-Lite allows a slave to do"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "only htrans[1] separates an active transfer (NONSEQ, SEQ) from IDLE and BUSY, and NONSEQ and SEQ are served alike"

[[allow]]
what = "unread_input"
names = ["hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every writable field lies in hwdata[7:0] (CTRL, DEPTH and DEGREE); the counters are read-only"
