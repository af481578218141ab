include = "signoff/baq_part.limits.toml"
design = "designs/baq_part.json"
patience = 2

[files]
synth = "build/baq_part/synth.v"
def = "build/baq_part/final.def"
gds = "build/baq_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/baq_part.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/baq_part.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# one budget set for all four instances: every boundary path takes at most
# 3.0 ns inside the partition, which leaves 5.7 ns of the 8.70 ns period
# outside it
[[timing.port]]
name = ["*"]
input_ns = [0.0, 5.7]
output_ns = [0.0, 5.7]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the top's memories, for the top's bench that tests the partition in place
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# the top's synchronized reset is released again by the partition's own
# two-stage synchronizer, so the partition is timed on its own
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assert, release through u_reset_sync"

# one register of the final netlist shifts no scan data
[[fault]]
name = "scan_enable_tied"
build = "make -f tests/faults/faults.mk scan-enable-tied"
command = "make --no-print-directory scan-shift-baq_part"
says = "SCAN FAIL"
needs = ["build/baq_part/final.v"]

# The stamp of the placed database is given to make as old, so that the
# check reads the damaged database as it is and no stage is remade.
[[fault]]
name = "ring_flipped"
build = "make -f tests/faults/faults.mk ring-flipped"
command = "make --no-print-directory THREADS=4 -o build/stamps/build/baq_part/6_place.odb.md5 check-floorplan-baq_part"
says = "FAIL  g_ring[1].u_ring_ctrl.u_ring.u_macro MX, placed R0"
needs = ["build/baq_part/6_place.odb"]
