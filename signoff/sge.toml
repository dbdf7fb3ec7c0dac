# Top level: sign-off configuration
include = "signoff/sge.limits.toml"
design = "designs/sge.json"

[files]
synth = "build/sge/synth/sge.v"
def = "build/sge/layout/results/asap7/sge/base/6_final.def"
gds = "build/sge/layout/results/asap7/sge/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sge_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sge_shift.sdc"]

[[macro]]
name = "sge_ingress"
lef = "build/sge_ingress/layout/views/sge_ingress.lef"
gds = "build/sge_ingress/layout/results/asap7/sge_ingress/base/6_final.gds"
lib = { slow = "build/sge_ingress/layout/views/sge_ingress_slow.lib", typical = "build/sge_ingress/layout/views/sge_ingress_typical.lib", fast = "build/sge_ingress/layout/views/sge_ingress_fast.lib" }

[[macro]]
name = "sge_lane"
lef = "build/sge_lane/layout/views/sge_lane.lef"
gds = "build/sge_lane/layout/results/asap7/sge_lane/base/6_final.gds"
lib = { slow = "build/sge_lane/layout/views/sge_lane_slow.lib", typical = "build/sge_lane/layout/views/sge_lane_typical.lib", fast = "build/sge_lane/layout/views/sge_lane_fast.lib" }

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

# One feed point a bump on the M9 straps, VDD and VSS bumps each on a 50 um
# grid and offset by half a pitch both ways
[power]
sources.VDD = [
  ["M9", 25.0, 25.0], ["M9", 75.0, 25.0], ["M9", 125.0, 25.0], ["M9", 175.0, 25.0], ["M9", 225.0, 25.0], ["M9", 275.0, 25.0], ["M9", 325.0, 25.0],
  ["M9", 25.0, 75.0], ["M9", 75.0, 75.0], ["M9", 125.0, 75.0], ["M9", 175.0, 75.0], ["M9", 225.0, 75.0], ["M9", 275.0, 75.0], ["M9", 325.0, 75.0],
  ["M9", 25.0, 125.0], ["M9", 75.0, 125.0], ["M9", 125.0, 125.0], ["M9", 175.0, 125.0], ["M9", 225.0, 125.0], ["M9", 275.0, 125.0], ["M9", 325.0, 125.0],
  ["M9", 25.0, 175.0], ["M9", 75.0, 175.0], ["M9", 125.0, 175.0], ["M9", 175.0, 175.0], ["M9", 225.0, 175.0], ["M9", 275.0, 175.0], ["M9", 325.0, 175.0],
  ["M9", 25.0, 225.0], ["M9", 75.0, 225.0], ["M9", 125.0, 225.0], ["M9", 175.0, 225.0], ["M9", 225.0, 225.0], ["M9", 275.0, 225.0], ["M9", 325.0, 225.0],
]
sources.VSS = [
  ["M9", 50.0, 50.0], ["M9", 100.0, 50.0], ["M9", 150.0, 50.0], ["M9", 200.0, 50.0], ["M9", 250.0, 50.0], ["M9", 300.0, 50.0], ["M9", 350.0, 50.0],
  ["M9", 50.0, 100.0], ["M9", 100.0, 100.0], ["M9", 150.0, 100.0], ["M9", 200.0, 100.0], ["M9", 250.0, 100.0], ["M9", 300.0, 100.0], ["M9", 350.0, 100.0],
  ["M9", 50.0, 150.0], ["M9", 100.0, 150.0], ["M9", 150.0, 150.0], ["M9", 200.0, 150.0], ["M9", 250.0, 150.0], ["M9", 300.0, 150.0], ["M9", 350.0, 150.0],
  ["M9", 50.0, 200.0], ["M9", 100.0, 200.0], ["M9", 150.0, 200.0], ["M9", 200.0, 200.0], ["M9", 250.0, 200.0], ["M9", 300.0, 200.0], ["M9", 350.0, 200.0],
]
