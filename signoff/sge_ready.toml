# Top level, revision ready: revision key's top as it is, on the ready ingress
include = "signoff/sge_ready.limits.toml"
design = "designs/sge_ready.json"

[files]
synth = "build/sge/synth/sge.v"
def = "build/sge/ecoready/sge.def"
gds = "build/sge/ecoready/sge.gds"

[[mode]]
name = "func"
sdc = ["constraints/sge_ready_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sge_ready_shift.sdc"]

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

# Port budgets by interface; the first entry that matches binds
[[timing.port]]
name = "e_cg_*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "e_rg_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Revision ready takes revision key's routed top as it is, which is
# revision spare's (make eco compares the DEFs), so it keeps what revision
# spare keeps against its start, the routed database of revision dir.
[frozen]
start = "build/sge/ecodir/sge.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_*"]
reason = "spare cells of revision spare: gates with every input on a tie cell and outputs open, and scan flops with D, SI and SE tied low, each clocked from the leaf of the nearest existing flop so that no register is unclocked"

# The partitions' timing views are written again from their own sign-off
# runs' extraction (make signoff-views), so the top is timed on the same
# parasitics as the partitions.
[[macro]]
name = "sge_ingress"
lef = "build/sge_ingress/ecoready/views/sge_ingress.lef"
gds = "build/sge_ingress/ecoready/sge_ingress.gds"
lib = { slow = "build/sge_ingress/signoff_views/ready/sge_ingress_slow.lib", typical = "build/sge_ingress/signoff_views/ready/sge_ingress_typical.lib", fast = "build/sge_ingress/signoff_views/ready/sge_ingress_fast.lib" }
report = "build/signoff/sge_ingress_ready/report.json"

[[macro]]
name = "sge_lane"
lef = "build/sge_lane/ecoready/views/sge_lane.lef"
gds = "build/sge_lane/ecoready/sge_lane.gds"
lib = { slow = "build/sge_lane/signoff_views/ready/sge_lane_slow.lib", typical = "build/sge_lane/signoff_views/ready/sge_lane_typical.lib", fast = "build/sge_lane/signoff_views/ready/sge_lane_fast.lib" }
report = "build/signoff/sge_lane_ready/report.json"

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["rtl/macros/fakeram_256x128.v"]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and the chains are stitched after global placement"

# Bumps: VDD on a 50 um grid at (30.45 + 50i, 25 + 50j) and VSS on a 50 um
# grid at (49.20 + 50i, 50 + 50j), each on an M9 strap of its rail. A bump's
# 16 um pad touches its strap along 16 um, so it feeds three points 7 um apart.
# The partitions' power comes from their own 1 GHz sign-off runs, and the
# workload runs at the revision's period.
[power]
workload = "test=workload +period_ns=1.0"
sources.VDD = [
  ["M9", 30.45, 18.0], ["M9", 30.45, 25.0], ["M9", 30.45, 32.0], ["M9", 80.45, 18.0], ["M9", 80.45, 25.0], ["M9", 80.45, 32.0], ["M9", 130.45, 18.0], ["M9", 130.45, 25.0], ["M9", 130.45, 32.0], ["M9", 180.45, 18.0], ["M9", 180.45, 25.0], ["M9", 180.45, 32.0], ["M9", 230.45, 18.0], ["M9", 230.45, 25.0], ["M9", 230.45, 32.0], ["M9", 280.45, 18.0], ["M9", 280.45, 25.0], ["M9", 280.45, 32.0], ["M9", 330.45, 18.0], ["M9", 330.45, 25.0], ["M9", 330.45, 32.0],
  ["M9", 30.45, 68.0], ["M9", 30.45, 75.0], ["M9", 30.45, 82.0], ["M9", 80.45, 68.0], ["M9", 80.45, 75.0], ["M9", 80.45, 82.0], ["M9", 130.45, 68.0], ["M9", 130.45, 75.0], ["M9", 130.45, 82.0], ["M9", 180.45, 68.0], ["M9", 180.45, 75.0], ["M9", 180.45, 82.0], ["M9", 230.45, 68.0], ["M9", 230.45, 75.0], ["M9", 230.45, 82.0], ["M9", 280.45, 68.0], ["M9", 280.45, 75.0], ["M9", 280.45, 82.0], ["M9", 330.45, 68.0], ["M9", 330.45, 75.0], ["M9", 330.45, 82.0],
  ["M9", 30.45, 118.0], ["M9", 30.45, 125.0], ["M9", 30.45, 132.0], ["M9", 80.45, 118.0], ["M9", 80.45, 125.0], ["M9", 80.45, 132.0], ["M9", 130.45, 118.0], ["M9", 130.45, 125.0], ["M9", 130.45, 132.0], ["M9", 180.45, 118.0], ["M9", 180.45, 125.0], ["M9", 180.45, 132.0], ["M9", 230.45, 118.0], ["M9", 230.45, 125.0], ["M9", 230.45, 132.0], ["M9", 280.45, 118.0], ["M9", 280.45, 125.0], ["M9", 280.45, 132.0], ["M9", 330.45, 118.0], ["M9", 330.45, 125.0], ["M9", 330.45, 132.0],
  ["M9", 30.45, 168.0], ["M9", 30.45, 175.0], ["M9", 30.45, 182.0], ["M9", 80.45, 168.0], ["M9", 80.45, 175.0], ["M9", 80.45, 182.0], ["M9", 130.45, 168.0], ["M9", 130.45, 175.0], ["M9", 130.45, 182.0], ["M9", 180.45, 168.0], ["M9", 180.45, 175.0], ["M9", 180.45, 182.0], ["M9", 230.45, 168.0], ["M9", 230.45, 175.0], ["M9", 230.45, 182.0], ["M9", 280.45, 168.0], ["M9", 280.45, 175.0], ["M9", 280.45, 182.0], ["M9", 330.45, 168.0], ["M9", 330.45, 175.0], ["M9", 330.45, 182.0],
  ["M9", 30.45, 218.0], ["M9", 30.45, 225.0], ["M9", 30.45, 232.0], ["M9", 80.45, 218.0], ["M9", 80.45, 225.0], ["M9", 80.45, 232.0], ["M9", 130.45, 218.0], ["M9", 130.45, 225.0], ["M9", 130.45, 232.0], ["M9", 180.45, 218.0], ["M9", 180.45, 225.0], ["M9", 180.45, 232.0], ["M9", 230.45, 218.0], ["M9", 230.45, 225.0], ["M9", 230.45, 232.0], ["M9", 280.45, 218.0], ["M9", 280.45, 225.0], ["M9", 280.45, 232.0], ["M9", 330.45, 218.0], ["M9", 330.45, 225.0], ["M9", 330.45, 232.0],
]
sources.VSS = [
  ["M9", 49.20, 43.0], ["M9", 49.20, 50.0], ["M9", 49.20, 57.0], ["M9", 99.20, 43.0], ["M9", 99.20, 50.0], ["M9", 99.20, 57.0], ["M9", 149.20, 43.0], ["M9", 149.20, 50.0], ["M9", 149.20, 57.0], ["M9", 199.20, 43.0], ["M9", 199.20, 50.0], ["M9", 199.20, 57.0], ["M9", 249.20, 43.0], ["M9", 249.20, 50.0], ["M9", 249.20, 57.0], ["M9", 299.20, 43.0], ["M9", 299.20, 50.0], ["M9", 299.20, 57.0], ["M9", 349.20, 43.0], ["M9", 349.20, 50.0], ["M9", 349.20, 57.0],
  ["M9", 49.20, 93.0], ["M9", 49.20, 100.0], ["M9", 49.20, 107.0], ["M9", 99.20, 93.0], ["M9", 99.20, 100.0], ["M9", 99.20, 107.0], ["M9", 149.20, 93.0], ["M9", 149.20, 100.0], ["M9", 149.20, 107.0], ["M9", 199.20, 93.0], ["M9", 199.20, 100.0], ["M9", 199.20, 107.0], ["M9", 249.20, 93.0], ["M9", 249.20, 100.0], ["M9", 249.20, 107.0], ["M9", 299.20, 93.0], ["M9", 299.20, 100.0], ["M9", 299.20, 107.0], ["M9", 349.20, 93.0], ["M9", 349.20, 100.0], ["M9", 349.20, 107.0],
  ["M9", 49.20, 143.0], ["M9", 49.20, 150.0], ["M9", 49.20, 157.0], ["M9", 99.20, 143.0], ["M9", 99.20, 150.0], ["M9", 99.20, 157.0], ["M9", 149.20, 143.0], ["M9", 149.20, 150.0], ["M9", 149.20, 157.0], ["M9", 199.20, 143.0], ["M9", 199.20, 150.0], ["M9", 199.20, 157.0], ["M9", 249.20, 143.0], ["M9", 249.20, 150.0], ["M9", 249.20, 157.0], ["M9", 299.20, 143.0], ["M9", 299.20, 150.0], ["M9", 299.20, 157.0], ["M9", 349.20, 143.0], ["M9", 349.20, 150.0], ["M9", 349.20, 157.0],
  ["M9", 49.20, 193.0], ["M9", 49.20, 200.0], ["M9", 49.20, 207.0], ["M9", 99.20, 193.0], ["M9", 99.20, 200.0], ["M9", 99.20, 207.0], ["M9", 149.20, 193.0], ["M9", 149.20, 200.0], ["M9", 149.20, 207.0], ["M9", 199.20, 193.0], ["M9", 199.20, 200.0], ["M9", 199.20, 207.0], ["M9", 249.20, 193.0], ["M9", 249.20, 200.0], ["M9", 249.20, 207.0], ["M9", 299.20, 193.0], ["M9", 299.20, 200.0], ["M9", 299.20, 207.0], ["M9", 349.20, 193.0], ["M9", 349.20, 200.0], ["M9", 349.20, 207.0],
]

# The bench again with the monitors of tb/sge_watch.sv, which check from
# inside what the ports cannot show: stopped lane clocks while idle, each
# SRAM read against its schedule and the order of internal terms
[[extra_bench]]
top = "sge_tb"
files = ["tb/sge_watch.sv", "tb/sge_tb.sv"]
plusargs = ["+test=block", "+test=credit", "+test=key", "+test=drain", "+test=flush", "+test=gap", "+test=idle_gap", "+test=narrow", "+test=random_gap", "+test=reset", "+test=special", "+test=width", "+test=workload"]
