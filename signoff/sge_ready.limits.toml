# Top level, revision ready (a metal-only change on revision key):
# specification limits shared with the 875 MHz revision. The revision's
# clock and port targets stand in its own sign-off configuration.
kind = "block"
kit = "asap7"
# Twice the planned 9,000 cells of the top level itself
cells = 18000

# 1.6% here and 0.4% in each partition share the 2% static drop
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "func"

# Sustained row interval at 1,024-wide embeddings
[[goal]]
figure = "bench_row_cycles"
max = 256

# Cycles from the accepted drain packet to the first drain beat
[[goal]]
figure = "bench_drain_latency"
max = 10

# Outline at RTL freeze: 359.424 x 239.76 um, the 1.5:1 die around the partitions at their utilization
[[goal]]
figure = "die_area_um2"
max = 86176
