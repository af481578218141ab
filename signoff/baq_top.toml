include = "signoff/baq_top.limits.toml"
design = "designs/baq_top.json"
patience = 4

[files]
synth = "build/baq_top/synth.v"
def = "build/baq_top/final.def"
gds = "build/baq_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/baq_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/baq_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "baq_part"
lef = "build/baq_part/views/baq_part.lef"
gds = "build/baq_part/final.gds"
lib = { slow = "build/baq_part/views/baq_part_slow.lib", typical = "build/baq_part/views/baq_part_typ.lib", fast = "build/baq_part/views/baq_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
