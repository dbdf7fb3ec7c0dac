# Top level, derivative tall: revision ready's function laid out afresh at 875 MHz in the portrait outline, with its spare cells
include = "signoff/sge_tall.limits.toml"
design = "designs/sge_tall.json"

[files]
synth = "build/sge/synth/sge.v"
def = "build/sge/ecotall/sge.def"
gds = "build/sge/ecotall/sge.gds"

[[mode]]
name = "func"
sdc = ["constraints/sge_tall_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sge_tall_shift.sdc"]

# The partitions' timing views are written again from their own sign-off
# runs' extraction (make signoff-views), so the top is timed on the same
# parasitics as the partitions.
[[macro]]
name = "sge_ingress"
lef = "build/sge_ingress/ecotall/views/sge_ingress.lef"
gds = "build/sge_ingress/ecotall/sge_ingress.gds"
lib = { slow = "build/sge_ingress/signoff_views/tall/sge_ingress_slow.lib", typical = "build/sge_ingress/signoff_views/tall/sge_ingress_typical.lib", fast = "build/sge_ingress/signoff_views/tall/sge_ingress_fast.lib" }
report = "build/signoff/sge_ingress_tall/report.json"

[[macro]]
name = "sge_lane"
lef = "build/sge_lane/ecotall/views/sge_lane.lef"
gds = "build/sge_lane/ecotall/sge_lane.gds"
lib = { slow = "build/sge_lane/signoff_views/tall/sge_lane_slow.lib", typical = "build/sge_lane/signoff_views/tall/sge_lane_typical.lib", fast = "build/sge_lane/signoff_views/tall/sge_lane_fast.lib" }
report = "build/signoff/sge_lane_tall/report.json"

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
# On the portrait die that is five columns by seven rows of VDD bumps and
# four by seven of VSS. The VSS pads of the top row reach past the core's
# north edge at 356.4 um, where the straps end, so their upper point is
# 356.0 um. The partitions' power comes from their own sign-off
# runs.
[power]
sources.VDD = [
  ["M9", 30.45, 18.0], ["M9", 30.45, 25.0], ["M9", 30.45, 32.0], ["M9", 80.45, 18.0], ["M9", 80.45, 25.0], ["M9", 80.45, 32.0], ["M9", 130.45, 18.0], ["M9", 130.45, 25.0], ["M9", 130.45, 32.0], ["M9", 180.45, 18.0], ["M9", 180.45, 25.0], ["M9", 180.45, 32.0], ["M9", 230.45, 18.0], ["M9", 230.45, 25.0], ["M9", 230.45, 32.0],
  ["M9", 30.45, 68.0], ["M9", 30.45, 75.0], ["M9", 30.45, 82.0], ["M9", 80.45, 68.0], ["M9", 80.45, 75.0], ["M9", 80.45, 82.0], ["M9", 130.45, 68.0], ["M9", 130.45, 75.0], ["M9", 130.45, 82.0], ["M9", 180.45, 68.0], ["M9", 180.45, 75.0], ["M9", 180.45, 82.0], ["M9", 230.45, 68.0], ["M9", 230.45, 75.0], ["M9", 230.45, 82.0],
  ["M9", 30.45, 118.0], ["M9", 30.45, 125.0], ["M9", 30.45, 132.0], ["M9", 80.45, 118.0], ["M9", 80.45, 125.0], ["M9", 80.45, 132.0], ["M9", 130.45, 118.0], ["M9", 130.45, 125.0], ["M9", 130.45, 132.0], ["M9", 180.45, 118.0], ["M9", 180.45, 125.0], ["M9", 180.45, 132.0], ["M9", 230.45, 118.0], ["M9", 230.45, 125.0], ["M9", 230.45, 132.0],
  ["M9", 30.45, 168.0], ["M9", 30.45, 175.0], ["M9", 30.45, 182.0], ["M9", 80.45, 168.0], ["M9", 80.45, 175.0], ["M9", 80.45, 182.0], ["M9", 130.45, 168.0], ["M9", 130.45, 175.0], ["M9", 130.45, 182.0], ["M9", 180.45, 168.0], ["M9", 180.45, 175.0], ["M9", 180.45, 182.0], ["M9", 230.45, 168.0], ["M9", 230.45, 175.0], ["M9", 230.45, 182.0],
  ["M9", 30.45, 218.0], ["M9", 30.45, 225.0], ["M9", 30.45, 232.0], ["M9", 80.45, 218.0], ["M9", 80.45, 225.0], ["M9", 80.45, 232.0], ["M9", 130.45, 218.0], ["M9", 130.45, 225.0], ["M9", 130.45, 232.0], ["M9", 180.45, 218.0], ["M9", 180.45, 225.0], ["M9", 180.45, 232.0], ["M9", 230.45, 218.0], ["M9", 230.45, 225.0], ["M9", 230.45, 232.0],
  ["M9", 30.45, 268.0], ["M9", 30.45, 275.0], ["M9", 30.45, 282.0], ["M9", 80.45, 268.0], ["M9", 80.45, 275.0], ["M9", 80.45, 282.0], ["M9", 130.45, 268.0], ["M9", 130.45, 275.0], ["M9", 130.45, 282.0], ["M9", 180.45, 268.0], ["M9", 180.45, 275.0], ["M9", 180.45, 282.0], ["M9", 230.45, 268.0], ["M9", 230.45, 275.0], ["M9", 230.45, 282.0],
  ["M9", 30.45, 318.0], ["M9", 30.45, 325.0], ["M9", 30.45, 332.0], ["M9", 80.45, 318.0], ["M9", 80.45, 325.0], ["M9", 80.45, 332.0], ["M9", 130.45, 318.0], ["M9", 130.45, 325.0], ["M9", 130.45, 332.0], ["M9", 180.45, 318.0], ["M9", 180.45, 325.0], ["M9", 180.45, 332.0], ["M9", 230.45, 318.0], ["M9", 230.45, 325.0], ["M9", 230.45, 332.0],
]
sources.VSS = [
  ["M9", 49.20, 43.0], ["M9", 49.20, 50.0], ["M9", 49.20, 57.0], ["M9", 99.20, 43.0], ["M9", 99.20, 50.0], ["M9", 99.20, 57.0], ["M9", 149.20, 43.0], ["M9", 149.20, 50.0], ["M9", 149.20, 57.0], ["M9", 199.20, 43.0], ["M9", 199.20, 50.0], ["M9", 199.20, 57.0],
  ["M9", 49.20, 93.0], ["M9", 49.20, 100.0], ["M9", 49.20, 107.0], ["M9", 99.20, 93.0], ["M9", 99.20, 100.0], ["M9", 99.20, 107.0], ["M9", 149.20, 93.0], ["M9", 149.20, 100.0], ["M9", 149.20, 107.0], ["M9", 199.20, 93.0], ["M9", 199.20, 100.0], ["M9", 199.20, 107.0],
  ["M9", 49.20, 143.0], ["M9", 49.20, 150.0], ["M9", 49.20, 157.0], ["M9", 99.20, 143.0], ["M9", 99.20, 150.0], ["M9", 99.20, 157.0], ["M9", 149.20, 143.0], ["M9", 149.20, 150.0], ["M9", 149.20, 157.0], ["M9", 199.20, 143.0], ["M9", 199.20, 150.0], ["M9", 199.20, 157.0],
  ["M9", 49.20, 193.0], ["M9", 49.20, 200.0], ["M9", 49.20, 207.0], ["M9", 99.20, 193.0], ["M9", 99.20, 200.0], ["M9", 99.20, 207.0], ["M9", 149.20, 193.0], ["M9", 149.20, 200.0], ["M9", 149.20, 207.0], ["M9", 199.20, 193.0], ["M9", 199.20, 200.0], ["M9", 199.20, 207.0],
  ["M9", 49.20, 243.0], ["M9", 49.20, 250.0], ["M9", 49.20, 257.0], ["M9", 99.20, 243.0], ["M9", 99.20, 250.0], ["M9", 99.20, 257.0], ["M9", 149.20, 243.0], ["M9", 149.20, 250.0], ["M9", 149.20, 257.0], ["M9", 199.20, 243.0], ["M9", 199.20, 250.0], ["M9", 199.20, 257.0],
  ["M9", 49.20, 293.0], ["M9", 49.20, 300.0], ["M9", 49.20, 307.0], ["M9", 99.20, 293.0], ["M9", 99.20, 300.0], ["M9", 99.20, 307.0], ["M9", 149.20, 293.0], ["M9", 149.20, 300.0], ["M9", 149.20, 307.0], ["M9", 199.20, 293.0], ["M9", 199.20, 300.0], ["M9", 199.20, 307.0],
  ["M9", 49.20, 343.0], ["M9", 49.20, 350.0], ["M9", 49.20, 356.0], ["M9", 99.20, 343.0], ["M9", 99.20, 350.0], ["M9", 99.20, 356.0], ["M9", 149.20, 343.0], ["M9", 149.20, 350.0], ["M9", 149.20, 356.0], ["M9", 199.20, 343.0], ["M9", 199.20, 350.0], ["M9", 199.20, 356.0],
]

# The bench again with the monitors of tb/sge_watch.sv, which check from
# inside what the ports cannot show: stopped lane clocks while idle, each
# SRAM read against its schedule and the order of internal terms
[[extra_bench]]
top = "sge_tb"
files = ["tb/sge_watch.sv", "tb/sge_tb.sv"]
plusargs = ["+test=block", "+test=credit", "+test=key", "+test=drain", "+test=flush", "+test=gap", "+test=idle_gap", "+test=narrow", "+test=random_gap", "+test=reset", "+test=special", "+test=width", "+test=workload"]
