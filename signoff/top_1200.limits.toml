# Pilaster-TRB top level, 1.2 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 18000

# Core clock 1.2 GHz with the clock quality of the 1.125 GHz grade, APB
# clock 100 MHz, scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8333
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

# FFT input bus at 65% and lane outputs at 45% of the 1.2 GHz period, APB
# as in the 1.125 GHz grade
[[timing.port]]
name = ["fft_*"]
modes = ["func"]
input_ns = [0.0, 0.542]

[[timing.port]]
name = ["lane*"]
modes = ["func"]
output_ns = [0.0, 0.375]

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

# Each lane's logic power of 11.1 mW at 1.125 GHz is 11.8 mW at 1.2 GHz and
# is taken as 14 mW, for the larger cells of the faster grade, with 2 mW for
# each of its three buffer macros, as the drop requirement takes them. The
# 1.125 GHz grade counts the same lane layout alike.
[power]
macro_mw.trb_lane = 20.0

# Throughput and the timing loop, from the workload run of the testbench
[[goal]]
figure = "bench_bins_per_cycle"
min = 32.0

[[goal]]
figure = "bench_loop_latency_cycles"
max = 18

# The grade keeps the outline of revision A0 of the 1.125 GHz grade
# (348.624 x 157.41 um)
[[goal]]
figure = "die_area_um2"
min = 54876.0
max = 54878.0
