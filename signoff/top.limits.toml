# Pilaster-TRB top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 18000

# Core clock 1.125 GHz, APB clock 100 MHz, scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.3, 0.3]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.3, 0.3]

# FFT input bus, lane outputs and APB
[[timing.port]]
name = ["fft_*"]
modes = ["func"]
input_ns = [0.0, 0.58]

[[timing.port]]
name = ["lane*"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

# Drivers and loads at every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.0

# Each lane draws its logic power in its own run (35.73 - 3 x 8.2 = 11.1 mW)
# and 2 mW for each of its three buffer macros, as the drop requirement takes
# them. The logic is taken as 14 mW, so that one lane layout is counted alike
# in the 1.125 GHz and the 1.2 GHz grade (11.8 mW at 1.2 GHz, with room for
# the faster grade's larger cells).
[power]
macro_mw.trb_lane = 20.0

# Throughput and the timing loop, from the workload run of the testbench
[[goal]]
figure = "bench_bins_per_cycle"
min = 32.0

[[goal]]
figure = "bench_loop_latency_cycles"
max = 18

# Frozen outline of revision A0: the partitions at their utilization, the
# top's strips, and the room that the B0 shrink needs, at about 2.2:1
[[goal]]
figure = "die_area_um2"
max = 56000
