# The kit's extra DRC rules on the final merged GDS, run once outside CI:
#   make drc-extra (Makefile), which also writes the table of markers by rule
# Only the deck setting differs from signoff/ins.toml, which leaves the extra
# rules out as a release of over 10,000 cells does.
include = "signoff/ins.limits.toml"
design = "design.json"
name = "ins-drc-extra"

[vars]
layout = "build/ins/6_final"
synth = "build/ins/1_synth.v"

[files]
synth = "$synth"
def = "$layout.def"
gds = "$layout.gds"

[decks]
extra_rules = true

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
