# Ingress partition, revision ready (a metal-only change on revision key):
# specification limits shared with the 875 MHz revision. The revision's
# clock and port targets stand in its own sign-off configuration.
kind = "block"
kit = "asap7"

# Twice the planned 18,000 cells
cells = 36000

# 0.4% here and 1.6% at the top share the 2% static drop
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
mode = "func"
macro_mw.fakeram_256x128 = 3.5

# Outline at RTL freeze: 54.864 x 235.44 um, the ingress sized for 52% utilization
[[goal]]
figure = "die_area_um2"
max = 12918

# A metal-only change: every cell, fill included, keeps its master and place
[frozen]
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
