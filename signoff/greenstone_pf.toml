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
