include = "signoff/baq_top_eco1.limits.toml"
design = "designs/baq_top_eco1.json"
patience = 4

[files]
synth = "build/eco1/synth.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

# 1.0's routed top, which the patch changes
[frozen]
start = "build/baq_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # 1.0's limit compare and stored-word mux, read by all of bits 47:44
  "_11418_", "_11419_", "_11420_", "_11421_", "_11424_", "_11425_", "_11426_", "_11427_",
  "rebuffer2608", "rebuffer3918",
  # 1.0's miss count increment of bits 46:44
  "_11428_",
  # 1.0's next value of bit 44, miss count
  "_11429_", "_12690_", "_12692_",
  # 1.0's next value of bit 45, miss count
  "_11430_", "_12693_", "_12695_",
  # 1.0's next value of bit 46, miss count
  "_11431_", "_12696_", "_12698_",
  # 1.0's next value of bit 47, valid
  "_11622_", "_18237_", "rebuffer8166", "_12700_",
]
reason = "the patch removes 1.0's logic of terminal word bits 47:44 (valid and miss count), which feeds only u_term_avg.history1_word[47:44] and u_term_avg.u_ram.wdata_q[47:44]; no cell is resized"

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

# the patched bench on 1.0's RTL, where the new run must fail
[[fault]]
name = "released_rtl"
build = "make eco-sources-released-rtl"
fails = "bench:run/test=miss_hold"

# the patch's own size, from the patch record of runs/eco1.rst
[[goal]]
figure = "cells_added"
max = 26

[[goal]]
figure = "cells_removed"
max = 24

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 108
