# Pilaster-TRB bin distributor partition: the specification's limits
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
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 1.0

# Frozen outline: the die that 50% utilization gives for the placed cells
[[goal]]
figure = "die_area_um2"
max = 5750
