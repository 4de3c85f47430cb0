include = "signoff/ins.limits.toml"
design = "design.json"

[vars]
layout = "build/ins/6_final"

[files]
synth = "build/ins/1_synth.v"
def = "$layout.def"
gds = "$layout.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# the chip's six centerline taps per rail, at x = (2i+1) W/12 on the strap pair
[power]
mode = "func"
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
sources.VDD = [["TopMetal1", 449.67, 700.0], ["TopMetal1", 1383.00, 700.0], ["TopMetal1", 2316.33, 700.0], ["TopMetal1", 3249.66, 700.0], ["TopMetal1", 4182.99, 700.0], ["TopMetal1", 5116.32, 700.0]]
sources.VSS = [["TopMetal1", 483.67, 700.0], ["TopMetal1", 1417.00, 700.0], ["TopMetal1", 2350.33, 700.0], ["TopMetal1", 3283.66, 700.0], ["TopMetal1", 4216.99, 700.0], ["TopMetal1", 5150.32, 700.0]]

# scan is stitched in the layout flow; functional mode holds it off
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, retiming flops and lockup latches are added after the floorplan"
