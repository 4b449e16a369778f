# Pilaster-TRB subcarrier lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[limits]
ir_drop_pct = 1.0

# Each block buffer macro is taken as 2 mW
[power]
macro_mw = { fakeregfile_128x64 = 2.0 }

# Frozen outline: the die that 53% utilization gives for the placed cells and macros
[[goal]]
figure = "die_area_um2"
max = 7950
