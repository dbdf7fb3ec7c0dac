# Top level, derivative tall (the portrait outline): the 875 MHz
# specification limits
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

# Port budgets by interface; the first entry that matches binds
[[timing.port]]
name = "e_cg_*"
modes = ["func"]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "e_rg_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.570]
output_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained row interval at 1,024-wide embeddings
[[goal]]
figure = "bench_row_cycles"
max = 256

# Cycles from the accepted drain packet to the first drain beat
[[goal]]
figure = "bench_drain_latency"
max = 10

# Outline: a 1:1.5 rectangle long from south to north, at most the released die's area
[[goal]]
figure = "die_area_um2"
max = 86176
