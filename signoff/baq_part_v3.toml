include = "signoff/baq_part_v3.limits.toml"
design = "designs/baq_part_v3.json"
# Patience as 1.0 set it: raised in 3.3, it left the mutants check's 20 s
# proof and 16 s set-aside limits unchanged at 2, 16 and 76 (Elmira-BAQ
# releases, Release 3.3), and only lengthens every other check's time-out.
patience = 2

[files]
synth = "build/v3/baq_part/synth.v"
def = "build/v3/spares/baq_part/final.def"
gds = "build/v3/spares/baq_part/final.gds"

# 2.0's routed partition, for which 3.0 is a drop-in: its netlist and layout
# are all new, so only the boundary is kept
[frozen]
start = "build/v2/spares/baq_part/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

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

# a gated register's data pin tied low in the synthesized netlist, which the
# proof against 2.0's RTL must refuse
[[fault]]
name = "gated_register_data_tied"
build = "make -f tests/faults/faults.mk gated-data-tied-v3"
command = "make --no-print-directory equivalence-v3"
says = "data differs"
needs = ["build/v3/baq_part/synth.v"]

# one cell type taken out of the spare clusters
[[fault]]
name = "spare_type_removed"
build = "make -f tests/faults/faults.mk spare-type-removed-v3"
command = "make --no-print-directory spare-cover-v3-baq_part"
says = "SPARES FAIL"
needs = ["build/v3/spares/baq_part/final.def"]

# power in the workload at the typical corner, against 2.0's 24.385 mW
# (signoff-7), and the clock network at most 2.0's limit
[[goal]]
figure = "power_mw"
max = 20.0

[[goal]]
figure = "clock_power_mw"
max = 5.10
