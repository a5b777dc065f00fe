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
