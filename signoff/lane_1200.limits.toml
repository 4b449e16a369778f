# Pilaster-TRB subcarrier lane partition, 1.2 GHz grade: the specification's limits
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
top_layer = "M5"
top_supply_layer = "M5"

[limits]
ir_drop_pct = 1.0

# Each block buffer macro is taken as 2 mW
[power]
macro_mw = { fakeregfile_128x64 = 2.0 }

# The grade keeps the outline of the 1.125 GHz grade (68.256 x 115.02 um)
[[goal]]
figure = "die_area_um2"
min = 7850.0
max = 7851.5
