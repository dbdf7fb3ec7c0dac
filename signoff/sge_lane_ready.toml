# Lane partition, revision ready: revision key's lane as it is, with full-rate idle rows in the ingress around it
include = "signoff/sge_lane_ready.limits.toml"
design = "designs/sge_lane_ready.json"

[files]
synth = "build/sge_lane/synth/sge_lane.v"
def = "build/sge_lane/ecoready/sge_lane.def"
gds = "build/sge_lane/ecoready/sge_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/sge_lane_ready_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sge_lane_ready_shift.sdc"]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Partition ports: at most 40% of the period inside, so 60% outside
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Revision ready takes revision key's routed lane as it is, which is
# revision spare's (make eco compares the DEFs), so it keeps what revision
# spare keeps against its start, the routed database of revision dir.
[frozen]
start = "build/sge_lane/ecodir/sge_lane.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_*"]
reason = "spare cells of revision spare: gates with every input on a tie cell and outputs open, and scan flops with D, SI and SE tied low, each clocked from the leaf of the nearest existing flop so that no register is unclocked"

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

# The workload runs at the revision's period
[power]
workload = "test=workload +period_ns=1.0"
