# Timing recovery bank top level, 1.2 GHz grade
include = "signoff/top_1200.limits.toml"
design = "designs/top_1200.json"

[files]
synth = "build/top/1_synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# The testbench with the clock gate checks bound into the design, for coverage and mutants
[[extra_bench]]
top = "trb_tb"
files = [
  "tb/trb_model_pkg.sv",
  "tb/trb_bench_pkg.sv",
  "tb/trb_gate_check.sv",
  "tb/trb_output_hold_check.sv",
  "tb/trb_test_enable_check.sv",
  "tb/trb_regs_gate_check.sv",
  "tb/trb_gate_binds.sv",
  "tb/trb_tb.sv"
]
plusargs = [
  "+test=workload",
  "+test=loop",
  "+test=timing",
  "+test=grid",
  "+test=frames",
  "+test=saturation",
  "+test=commit",
  "+test=reset_traffic",
  "+test=reset_min",
  "+test=reset_apb",
  "+test=random",
  "+test=lost"
]

# Modes, at the 1.2 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/top/func.sdc"]
vars = { GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/top/shift.sdc"]
vars = { GRADE = "1200" }

# Port budgets that the limits leave open
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["fft_*"]
modes = ["shift"]
input_ns = [0.0, 0.542]

[[timing.port]]
name = ["lane*"]
modes = ["shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

# Hardened partitions, with views from their own builds
[[macro]]
name = "trb_lane"
lef = "build/lane/views/trb_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/views/trb_lane_SS.lib", typical = "build/lane/views/trb_lane_TT.lib", fast = "build/lane/views/trb_lane_FF.lib" }
report = "build/signoff/lane_1200/report.json"

[[macro]]
name = "trb_distributor"
lef = "build/distributor/views/trb_distributor.lef"
gds = "build/distributor/final.gds"
lib = { slow = "build/distributor/views/trb_distributor_SS.lib", typical = "build/distributor/views/trb_distributor_TT.lib", fast = "build/distributor/views/trb_distributor_FF.lib" }
report = "build/signoff/distributor_1200/report.json"

# Block buffer macro inside each lane
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/fakeregfile_128x64.sv"]

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode takes both resets straight from the pins past their synchronizers, and the tester holds them inactive while it shifts"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released through u_apb_reset_sync"

# APB handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request$*"]
reason = "the APB request enters the core through the two flops of u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge$*"]
reason = "the core's acknowledge returns through the two flops of u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.write$*", "u_apb_bridge.address*", "u_apb_bridge.write_data*"]
gated_by = ["u_apb_bridge.u_request_sync.sync_out*"]
reason = "the bridge holds the transfer from the request until the acknowledge returns, and the core reads it only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.read_hold*", "u_apb_bridge.error_hold*"]
gated_by = ["u_apb_bridge.u_acknowledge_sync.sync_out*"]
reason = "the core holds the response until the request falls, and the bridge samples it only once the synchronized acknowledge is high"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains to the scan ports, whose outputs the RTL ties low"

# Power of the workload run
[power]
mode = "func"
# The chip's bumps, on the M9 straps of each supply, as the specification states
sources.VDD = [["M9", 8.2, 12.0], ["M9", 51.4, 12.0], ["M9", 94.6, 12.0], ["M9", 137.8, 12.0], ["M9", 181.0, 12.0], ["M9", 224.2, 12.0], ["M9", 267.4, 12.0], ["M9", 310.6, 12.0], ["M9", 8.2, 55.2], ["M9", 51.4, 55.2], ["M9", 94.6, 55.2], ["M9", 137.8, 55.2], ["M9", 181.0, 55.2], ["M9", 224.2, 55.2], ["M9", 267.4, 55.2], ["M9", 310.6, 55.2], ["M9", 8.2, 98.4], ["M9", 51.4, 98.4], ["M9", 94.6, 98.4], ["M9", 137.8, 98.4], ["M9", 181.0, 98.4], ["M9", 224.2, 98.4], ["M9", 267.4, 98.4], ["M9", 310.6, 98.4], ["M9", 8.2, 141.6], ["M9", 51.4, 141.6], ["M9", 94.6, 141.6], ["M9", 137.8, 141.6], ["M9", 181.0, 141.6], ["M9", 224.2, 141.6], ["M9", 267.4, 141.6], ["M9", 310.6, 141.6]]
sources.VSS = [["M9", 26.6, 12.0], ["M9", 69.8, 12.0], ["M9", 113.0, 12.0], ["M9", 156.2, 12.0], ["M9", 199.4, 12.0], ["M9", 242.6, 12.0], ["M9", 285.8, 12.0], ["M9", 329.0, 12.0], ["M9", 26.6, 55.2], ["M9", 69.8, 55.2], ["M9", 113.0, 55.2], ["M9", 156.2, 55.2], ["M9", 199.4, 55.2], ["M9", 242.6, 55.2], ["M9", 285.8, 55.2], ["M9", 329.0, 55.2], ["M9", 26.6, 98.4], ["M9", 69.8, 98.4], ["M9", 113.0, 98.4], ["M9", 156.2, 98.4], ["M9", 199.4, 98.4], ["M9", 242.6, 98.4], ["M9", 285.8, 98.4], ["M9", 329.0, 98.4], ["M9", 26.6, 141.6], ["M9", 69.8, 141.6], ["M9", 113.0, 141.6], ["M9", 156.2, 141.6], ["M9", 199.4, 141.6], ["M9", 242.6, 141.6], ["M9", 285.8, 141.6], ["M9", 329.0, 141.6]]

# Address and data bits that no register reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned, so the interface ignores address bits 1 and 0, and no register has a field above bit 28 (GAIN_n's Ki ends at bit 27)"
