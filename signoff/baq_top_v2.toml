include = "signoff/baq_top_v2.limits.toml"
design = "designs/baq_top_v2.json"
patience = 4

[files]
synth = "build/v2/baq_top/synth.v"
def = "build/v2/spares/baq_top/final.def"
gds = "build/v2/spares/baq_top/final.gds"

# 2.0's routed top, for which 2.1 is a drop-in: laid out anew, so only the
# boundary is kept
[frozen]
start = "build/v2/baq_top_20/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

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
report = "build/signoff/baq_part_v2/report.json"
lef = "build/v2/spares/baq_part/views/baq_part.lef"
gds = "build/v2/spares/baq_part/final.gds"
lib = { slow = "build/v2/spares/baq_part/views/baq_part_slow.lib", typical = "build/v2/spares/baq_part/views/baq_part_typ.lib", fast = "build/v2/spares/baq_part/views/baq_part_fast.lib" }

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
from = ["u_ahb_slave.response_data[10]", "u_ahb_slave.u_response.data[27]", "u_event_counters.g_counter[4].total[9]", "u_record_pipe2.edge_iq[14]", "u_record_pipe3.rec_data[0]", "u_regression.g_context[*].stored_num", "u_term_avg.g_queue[19].entry[9]", "u_wave_table.wave_valid[1]"]
to = ["scan_out"]
modes = ["func"]
reason = "scan outputs carry no function outside shift; these are the last flops of the top's chain segments and of chain 8"

# one cell type taken out of the spare clusters
[[fault]]
name = "spare_type_removed"
build = "make -f tests/faults/faults.mk spare-type-removed-v2-top"
command = "make --no-print-directory spare-cover-v2-baq_top"
says = "SPARES FAIL"
needs = ["build/v2/spares/baq_top/final.def"]

# the spare count and cover of the implementation manual, Spare cells
# power in the workload at the typical corner, against 1.2's 118.125 mW
# (signoff-6)
[[goal]]
figure = "power_mw"
max = 110.0
