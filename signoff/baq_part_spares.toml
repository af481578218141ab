include = "signoff/baq_part_spares.limits.toml"
design = "designs/baq_part.json"
patience = 2

[files]
synth = "build/baq_part/synth.v"
def = "build/spares/baq_part/final.def"
gds = "build/spares/baq_part/final.gds"

# 1.0's routed partition, to which the spare clusters are added
[frozen]
start = "build/baq_part/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["spare_*"]
reason = "the spare clusters and their tie cells are new cells in free sites, with inputs tied and outputs open; they drive no start cell"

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

# one cell type taken out of the spare clusters
[[fault]]
name = "spare_type_removed"
build = "make -f tests/faults/faults.mk spare-type-removed"
command = "make --no-print-directory spare-cover-baq_part"
says = "SPARES FAIL"
needs = ["build/spares/baq_part/final.def"]

# the spare count and cover of the implementation manual, Spare cells
[[goal]]
figure = "cells_added"
max = 368

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 184
