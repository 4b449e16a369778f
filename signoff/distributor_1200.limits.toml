# Pilaster-TRB bin distributor partition, 1.2 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000

# Core clock 1.2 GHz, with the clock quality of the 1.125 GHz grade
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8333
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

# The grade keeps the outline of the 1.125 GHz grade (277.776 x 20.52 um)
[[goal]]
figure = "die_area_um2"
min = 5699.0
max = 5701.0
