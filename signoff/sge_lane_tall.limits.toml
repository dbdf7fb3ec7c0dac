# Lane partition, derivative tall (the portrait outline): the 875 MHz
# specification limits
kind = "block"
kit = "asap7"

# Twice the planned 27,000 cells of one lane
cells = 54000

# 0.4% here and 1.6% at the top share the 2% static drop
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
mode = "func"
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 1.2

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1428
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline: at most the released lane's area, the lane with spares sized for 54% utilization
[[goal]]
figure = "die_area_um2"
max = 13881
