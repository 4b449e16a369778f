# Subcarrier lane partition, 1.2 GHz grade
include = "signoff/lane_1200.limits.toml"
design = "designs/lane_1200.json"

[files]
synth = "build/lane/1_synth.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

# The testbench with the clock gate checks bound into the design, for coverage and mutants
[[extra_bench]]
top = "trb_tb"
files = [
  "rtl/trb_pkg.sv",
  "rtl/trb_select_plane.sv",
  "rtl/trb_select_net.sv",
  "rtl/trb_distributor.sv",
  "rtl/trb_sync2.sv",
  "rtl/trb_reset_sync.sv",
  "rtl/trb_loop_filter.sv",
  "rtl/trb_output_stage.sv",
  "rtl/trb_apb_bridge.sv",
  "rtl/trb_regs.sv",
  "rtl/trb_top.sv",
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
  "+test=random"
]

# Modes, at the 1.2 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/lane/func.sdc"]
vars = { GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/lane/shift.sdc"]
vars = { GRADE = "1200" }

# Port budgets, derived from the top's wires in the specification
[[timing.port]]
name = ["in_*", "rst_n", "cfg_window*"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["timing_word*"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["ted_*"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["flag_*"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["out_*"]
output_ns = [0.0, 0.20]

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

# Block buffer macro, with the project's own model because the kit's has other ports
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains to the scan ports, whose outputs the RTL ties low"

# Power of the top's workload run
[power]
mode = "func"
