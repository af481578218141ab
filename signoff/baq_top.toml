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
report = "build/signoff/baq_part/report.json"
lef = "build/baq_part/views/baq_part.lef"
gds = "build/baq_part/final.gds"
lib = { slow = "build/baq_part/views/baq_part_slow.lib", typical = "build/baq_part/views/baq_part_typ.lib", fast = "build/baq_part/views/baq_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave serves NONSEQ and SEQ transfers alike, so only htrans[1] is decoded"

# handshakes between clk and hclk: the four-phase request and acknowledge,
# and the status flags, each through a two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.u_request.req", "u_ahb_slave.u_response.ack", "u_config_copy.copy_current", "u_config_copy.u_request.req", "u_config_copy.u_response.ack", "u_term_avg.sweep_done"]
reason = "request, acknowledge and status levels, held until the other side has seen them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_main_reset_sync.stage1", "u_main_reset_sync.stage2"]
modes = ["func"]
reason = "main reset, asynchronous assert, release through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset_sync.stage1", "u_fabric_reset_sync.stage2"]
modes = ["func"]
reason = "fabric reset, asynchronous assert, release through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ahb_slave.fabric_ready", "u_ahb_slave.main_ready"]
modes = ["func"]
reason = "each domain's out-of-reset flag, seen through a synchronizer in the other domain"

# data words held stable while their request is high
[[crossing]]
scheme = "qualified"
from = ["u_config_copy.snapshot"]
to = ["u_config_copy.u_response.data"]
reason = "configuration snapshot, captured when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_addr", "u_ahb_slave.request_target", "u_ahb_slave.request_wdata", "u_ahb_slave.request_write"]
to = ["u_ahb_slave.u_response.data"]
reason = "AHB access to the clk domain, captured when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.response_data"]
to = ["u_ahb_slave.main_rdata"]
reason = "read data of the clk domain, captured when the synchronized acknowledge rises"

# scan ports outside shift
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "the scan path is selected only by scan_en, which is low outside shift"

[[crossing]]
scheme = "static"
from = ["u_part*.scan_out", "u_record_pipe0.edge_iq*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan outputs carry no function outside shift"

# a chain of the top's final netlist is cut
[[fault]]
name = "scan_data_tied"
build = "make -f tests/faults/faults.mk scan-data-tied"
command = "make --no-print-directory scan-shift-baq_top"
says = "TRACE FAIL"
needs = ["build/baq_top/final.v", "build/baq_part/final.v"]

[[fault]]
name = "partition_reset"
patch = "tests/faults/partition_reset.patch"
command = "make --no-print-directory xprop"
says = "XPROP FAIL"

[[fault]]
name = "descriptor_latency"
patch = "tests/faults/descriptor_latency.patch"
command = "make --no-print-directory probe"
says = "ERROR u_part0, grant phase 0: latency 11 to 11 cycles, 9 expected"

# The sign-off runs' netlists and parasitics do not reach the copy that a
# fault is planted in, so flat timing is tried there on each layout's own.
[[fault]]
name = "capacitance_doubled"
build = "make -f tests/faults/faults.mk capacitance-doubled"
command = "make --no-print-directory -f tests/faults/faults.mk flat-timing-flow"
says = "FAIL func slow: setup wns"
needs = ["build/baq_part/final.v", "build/baq_top/final.v", "build/baq_part/route.spef", "build/baq_top/route.spef"]

# The stamp of the placed database is given to make as old, so that the
# check reads the damaged database as it is and no stage is remade.
[[fault]]
name = "partition_moved"
build = "make -f tests/faults/faults.mk partition-moved"
command = "make --no-print-directory THREADS=4 -o build/stamps/build/baq_top/6_place.odb.md5 check-floorplan-baq_top"
says = "FAIL  channel above u_part2"
needs = ["build/baq_top/6_place.odb"]

# The top's GDS is replaced by three drawn gates on long wires, two of them
# without a diode that a lower metal joins.
[[fault]]
name = "antenna_cases"
build = "python3 tests/faults/antenna_cases.py build/baq_top/final.gds"
command = "make --no-print-directory antenna-boundary"
says = "ANTENNA BOUNDARY FAIL"
needs = ["build/baq_top/final.gds"]
