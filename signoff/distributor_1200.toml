# Bin distributor partition, 1.2 GHz grade
include = "signoff/distributor_1200.limits.toml"
design = "designs/distributor_1200.json"

[files]
synth = "build/distributor/1_synth.v"
def = "build/distributor/final.def"
gds = "build/distributor/final.gds"

# The testbench with the clock gate checks bound into the design, for coverage and mutants
[[extra_bench]]
top = "trb_tb"
files = [
  "rtl/trb_sram_2p.sv",
  "rtl/trb_block_buffer.sv",
  "rtl/trb_ramp_gen.sv",
  "rtl/trb_rotator.sv",
  "rtl/trb_band_edge.sv",
  "rtl/trb_lane.sv",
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
sdc = ["constraints/distributor/func.sdc"]
vars = { GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/distributor/shift.sdc"]
vars = { GRADE = "1200" }

# Port budgets, derived from the top's wires in the specification
[[timing.port]]
name = ["in_*"]
input_ns = [0.0, 0.592]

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
