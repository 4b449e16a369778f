# Bin distributor partition
include = "signoff/distributor.limits.toml"
design = "designs/distributor.json"

[files]
synth = "build/distributor/1_synth.v"
def = "build/distributor/final.def"
gds = "build/distributor/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/distributor/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/distributor/shift.sdc"]

# Port budgets, derived from the top's wires in the specification
[[timing.port]]
name = ["in_*"]
input_ns = [0.0, 0.63]

[[timing.port]]
name = ["sel*", "rst_n"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["out_*"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains to the scan ports, whose outputs the RTL ties low"

# Power of the top's workload run
[power]
mode = "func"
