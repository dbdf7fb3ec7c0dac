# Lane partition, revision ready (a metal-only change on revision key):
# specification limits shared with the 875 MHz revision. The revision's
# clock and port targets stand in its own sign-off configuration.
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

# Outline at RTL freeze: 257.04 x 54.0 um, the lane sized for 54% utilization
[[goal]]
figure = "die_area_um2"
max = 13881
