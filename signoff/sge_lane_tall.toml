# Lane partition, derivative tall: revision ready's function laid out afresh at 875 MHz in the portrait outline, with its spare cells
include = "signoff/sge_lane_tall.limits.toml"
design = "designs/sge_lane_tall.json"

[files]
synth = "build/sge_lane/synth/sge_lane.v"
def = "build/sge_lane/ecotall/sge_lane.def"
gds = "build/sge_lane/ecotall/sge_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/sge_lane_tall_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sge_lane_tall_shift.sdc"]

# Partition ports: at most 40% of the period inside, so 60% outside
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["rtl/macros/fakeram7_128x64.v"]

# SRAMs of the other partition, which the top-level testbench simulates too
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and the chains are stitched after global placement"

# The bench again with the monitors of tb/sge_watch.sv, which check from
# inside what the ports cannot show: stopped lane clocks while idle, each
# SRAM read against its schedule and the order of internal terms
[[extra_bench]]
top = "sge_tb"
files = ["build/source_ready/rtl/top/*.sv", "build/source_ready/rtl/ingress/*.sv", "tb/sge_watch.sv", "tb/sge_tb.sv"]
plusargs = ["+test=block", "+test=credit", "+test=key", "+test=drain", "+test=flush", "+test=gap", "+test=idle_gap", "+test=narrow", "+test=random_gap", "+test=reset", "+test=special", "+test=width", "+test=workload"]

