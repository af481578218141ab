include tools/checks.mk

CHECKS = build/checks
CHECK_THREADS = 4
CHECK_TIME_LIMIT = 1800

CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
memory_models = $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(foreach macro,$(1),$(SRAM_MODELS)/$(macro).v)
cell_models = $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v

# stops a recipe when a file that a check reads is missing
require_files = for file in $(1); do test -r $$file || { echo "$(2): missing $$file"; exit 1; }; done

# scan shift
# The netlists of a level are its own and those of its blocks. Each chain is
# traced in them first, and the simulation then shifts through it.
SCAN_NETLISTS_baq_part ?= build/baq_part/final.v
SCAN_NETLISTS_baq_top ?= build/baq_top/final.v build/baq_part/final.v
SCAN_MACROS_baq_part = $(baq_part_MACROS)
SCAN_MACROS_baq_top = $(baq_top_MACROS) $(baq_part_MACROS)
SCAN_BENCH = tests/scan/scan_chain_check.sv tests/scan/scan_result.sv

define scan_shift
scan-shift-$(1):
	@rm -rf $(CHECKS)/scan/$(1)
	@mkdir -p $(CHECKS)/scan/$(1)
	@$$(call require_files,$$(SCAN_NETLISTS_$(1)),scan-shift-$(1))
	@tclsh tests/scan/trace_chains.tcl $(1) $(CHECKS)/scan/$(1)/chains.args $$(SCAN_NETLISTS_$(1)) > $(CHECKS)/scan/$(1)/trace.log \
	  || { cat $(CHECKS)/scan/$(1)/trace.log; exit 1; }
	@cat $(CHECKS)/scan/$(1)/trace.log
	@printf '%s\n' $$(call cell_models) $$(call memory_models,$$(SCAN_MACROS_$(1))) $$(SCAN_NETLISTS_$(1)) \
	  $$(SCAN_BENCH) tests/scan/$(1)_scan_tb.sv > $(CHECKS)/scan/$(1)/files.f
	@timeout $$(CHECK_TIME_LIMIT) $$(call simulate,$(CHECKS)/scan/$(1)/files.f,$(1)_scan_tb) $$$$(cat $(CHECKS)/scan/$(1)/chains.args) \
	  > $(CHECKS)/scan/$(1)/shift.log 2>&1 || { tail -n 20 $(CHECKS)/scan/$(1)/shift.log; exit 1; }
	@grep '^chain' $(CHECKS)/scan/$(1)/shift.log | sort -V
	@grep '^SCAN PASS' $(CHECKS)/scan/$(1)/shift.log

.PHONY: scan-shift-$(1)
endef

$(eval $(call scan_shift,baq_part))
$(eval $(call scan_shift,baq_top))

# four-state reset of the top's RTL
XPROP_RTL ?= $(sort $(baq_part_RTL) $(baq_top_RTL))
xprop:
	@rm -rf $(CHECKS)/xprop
	@mkdir -p $(CHECKS)/xprop
	@printf '%s\n' $(call cell_models) $(call memory_models,$(baq_part_MACROS) $(baq_top_MACROS)) \
	  $(XPROP_RTL) tests/xprop/baq_xprop_tb.sv > $(CHECKS)/xprop/files.f
	@timeout $(CHECK_TIME_LIMIT) $(call simulate,$(CHECKS)/xprop/files.f,baq_xprop_tb) \
	  > $(CHECKS)/xprop/xprop.log 2>&1 || { tail -n 20 $(CHECKS)/xprop/xprop.log; exit 1; }
	@grep '^XPROP PASS' $(CHECKS)/xprop/xprop.log

# flat timing of the top with its partitions
# Each level is read as the sign-off run extracted it, its netlist and its
# parasitics, so that the two always agree. One session per mode and corner.
FLAT_DESIGN ?= baq_top
FLAT_LEVELS = baq_part baq_top
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
SIGNOFF_RUN_baq_part ?= build/signoff/baq_part
SIGNOFF_RUN_baq_top ?= build/signoff/baq_top
FLAT_NETLIST_baq_part ?= $(SIGNOFF_RUN_baq_part)/layout/final.v
FLAT_NETLIST_baq_top ?= $(SIGNOFF_RUN_baq_top)/layout/final.v
flat_levels = $(foreach level,$(FLAT_LEVELS),NETLIST_$(level)=$(FLAT_NETLIST_$(level)) PARASITICS_$(level)=$(SIGNOFF_RUN_$(level))/parasitics)

flat-timing:
	@rm -rf $(CHECKS)/flat
	@mkdir -p $(CHECKS)/flat
	@for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    echo "flat timing: $(FLAT_DESIGN), $$mode, $$corner"; \
	    DESIGN=$(FLAT_DESIGN) CORNER=$$corner SIGNOFF_MODE=$$mode THREADS=$(CHECK_THREADS) FLAT_OUT=$(CHECKS)/flat $(flat_levels) \
	      timeout $(CHECK_TIME_LIMIT) $(LAYOUT) tests/flat/flat_timing.tcl > $(CHECKS)/flat/$$mode-$$corner.log 2>&1 \
	      || tail -n 5 $(CHECKS)/flat/$$mode-$$corner.log; \
	  done; \
	done
	@tclsh tests/flat/summary.tcl $(CHECKS)/flat "$(FLAT_MODES)" "$(FLAT_CORNERS)" slow > $(CHECKS)/flat/summary.txt; \
	  status=$$?; cat $(CHECKS)/flat/summary.txt; exit $$status

.PHONY: xprop flat-timing

# The same checks on the ECO'd top, each in a folder of its own: the patched
# RTL and model, the ECO's netlist, database and GDS, and its sign-off run.
ECO_CHECKS = build/checks/eco1
SIGNOFF_RUN_eco1 ?= build/signoff/baq_top_eco1

scan-shift-eco1:
	@$(MAKE) --no-print-directory scan-shift-baq_top CHECKS=$(ECO_CHECKS) \
	  SCAN_NETLISTS_baq_top="$(ECO)/final.v build/baq_part/final.v"

xprop-eco1: $(ECO)/src/patched
	@$(MAKE) --no-print-directory xprop CHECKS=$(ECO_CHECKS) \
	  XPROP_RTL="$(sort $(addprefix $(ECO)/src/,$(baq_part_RTL)) $(baq_top_eco1_RTL))"

flat-timing-eco1:
	@$(MAKE) --no-print-directory flat-timing CHECKS=$(ECO_CHECKS) SIGNOFF_RUN_baq_top=$(SIGNOFF_RUN_eco1)

probe-eco1: $(ECO)/src/patched
	@PROBE_OUT=$(ECO_CHECKS)/probe PROBE_DESIGN=designs/baq_top_eco1.json bash tests/probe/run.sh

check-floorplan-eco1: $(call stamp,$(ECO)/11_fill.odb flow/check_floorplan.tcl flow/baq_top/check.tcl signoff/baq_top_eco1.limits.toml $(baq_top_SETTINGS))
	@echo "baq_top: check_floorplan of the ECO"
	@CHECK_DB=$(ECO)/11_fill.odb LIMITS=signoff/baq_top_eco1.limits.toml DESIGN=baq_top BUILD_DIR=$(ECO) $(LAYOUT) flow/check_floorplan.tcl > $(ECO)/check_floorplan.log 2>&1 \
	  || { tail -n 30 $(ECO)/check_floorplan.log; exit 1; }
	@tail -n 1 $(ECO)/check_floorplan.log

antenna-boundary-eco1:
	@$(MAKE) --no-print-directory antenna-boundary ANTENNA_GDS=$(ECO)/final.gds ANTENNA_OUT=$(ECO_CHECKS)/antenna

.PHONY: scan-shift-eco1 xprop-eco1 flat-timing-eco1 probe-eco1 check-floorplan-eco1 antenna-boundary-eco1

# The same checks on the spared top of release 1.2, with the spared
# partition, and the spare cover of both levels.
SPARE_CHECKS = build/checks/spares
SIGNOFF_RUN_part_spares ?= build/signoff/baq_part_spares
SIGNOFF_RUN_top_spares ?= build/signoff/baq_top_spares

scan-shift-spares:
	@$(MAKE) --no-print-directory scan-shift-baq_top CHECKS=$(SPARE_CHECKS) \
	  SCAN_NETLISTS_baq_top="$(SPARE_TOP)/final.v $(SPARE_PART)/final.v"

xprop-spares:
	@$(MAKE) --no-print-directory xprop CHECKS=$(SPARE_CHECKS) \
	  XPROP_RTL="$(SPARE_TOP)/final.v $(SPARE_PART)/final.v"

flat-timing-spares:
	@$(MAKE) --no-print-directory flat-timing CHECKS=$(SPARE_CHECKS) \
	  SIGNOFF_RUN_baq_part=$(SIGNOFF_RUN_part_spares) SIGNOFF_RUN_baq_top=$(SIGNOFF_RUN_top_spares)

probe-spares: $(ECO)/src/patched
	@PROBE_OUT=$(SPARE_CHECKS)/probe PROBE_DESIGN=designs/baq_top_eco1.json bash tests/probe/run.sh

check-floorplan-spares: $(call stamp,$(SPARE_TOP)/11_fill.odb flow/check_floorplan.tcl flow/baq_top/check.tcl signoff/baq_top_spares.limits.toml $(baq_top_SETTINGS))
	@echo "baq_top: check_floorplan of the spared top"
	@CHECK_DB=$(SPARE_TOP)/11_fill.odb LIMITS=signoff/baq_top_spares.limits.toml DESIGN=baq_top BUILD_DIR=$(SPARE_TOP) $(LAYOUT) flow/check_floorplan.tcl > $(SPARE_TOP)/check_floorplan.log 2>&1 \
	  || { tail -n 30 $(SPARE_TOP)/check_floorplan.log; exit 1; }
	@tail -n 1 $(SPARE_TOP)/check_floorplan.log

antenna-boundary-spares:
	@$(MAKE) --no-print-directory antenna-boundary ANTENNA_GDS=$(SPARE_TOP)/final.gds ANTENNA_OUT=$(SPARE_CHECKS)/antenna

# spare cover of each level against the figures of its plan
SPARE_LEFS = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach m,$(baq_part_MACROS) $(baq_top_MACROS),$(SRAM_VIEWS)/lef/$(m).lef)

spare-cover-baq_part:
	@$(call require_files,$(SPARE_PART)/final.def tests/spares/baq_part.toml,spare-cover-baq_part)
	@python3 tests/spares/cover.py --def $(SPARE_PART)/final.def $(foreach lef,$(SPARE_LEFS),--lef $(lef)) \
	  --limits tests/spares/baq_part.toml

spare-cover-baq_top:
	@$(call require_files,$(SPARE_TOP)/final.def $(SPARE_PART)/views/baq_part.lef tests/spares/baq_top.toml,spare-cover-baq_top)
	@python3 tests/spares/cover.py --def $(SPARE_TOP)/final.def $(foreach lef,$(SPARE_LEFS) $(SPARE_PART)/views/baq_part.lef,--lef $(lef)) \
	  --limits tests/spares/baq_top.toml

# The same checks on the spared top of release 2.1, with the spared 2.0
# partition. Its scan chains run through the top's segments behind the
# partitions' chains.
V2_CHECKS = build/checks/v2
SIGNOFF_RUN_part_v2 ?= build/signoff/baq_part_v2
SIGNOFF_RUN_top_v2 ?= build/signoff/baq_top_v2

scan-shift-v2:
	@$(MAKE) --no-print-directory scan-shift-baq_top CHECKS=$(V2_CHECKS) \
	  SCAN_NETLISTS_baq_top="$(V2_SPARE_TOP)/final.v $(V2_SPARE_PART)/final.v"

xprop-v2:
	@$(MAKE) --no-print-directory xprop CHECKS=$(V2_CHECKS) \
	  XPROP_RTL="$(V2_SPARE_TOP)/final.v $(V2_SPARE_PART)/final.v"

flat-timing-v2:
	@$(MAKE) --no-print-directory flat-timing CHECKS=$(V2_CHECKS) \
	  SIGNOFF_RUN_baq_part=$(SIGNOFF_RUN_part_v2) SIGNOFF_RUN_baq_top=$(SIGNOFF_RUN_top_v2)

probe-v2: $(V2)/src/patched
	@PROBE_OUT=$(V2_CHECKS)/probe PROBE_DESIGN=designs/baq_top_v2.json bash tests/probe/run.sh

check-floorplan-v2: $(call stamp,$(V2_SPARE_TOP)/11_fill.odb flow/check_floorplan.tcl flow/baq_top/check.tcl signoff/baq_top_v2.limits.toml $(v2_baq_top_SETTINGS))
	@echo "baq_top: check_floorplan of the spared 2.0 top"
	@CHECK_DB=$(V2_SPARE_TOP)/11_fill.odb LIMITS=signoff/baq_top_v2.limits.toml VARIANT=v2 DESIGN=baq_top BUILD_DIR=$(V2_SPARE_TOP) $(LAYOUT) flow/check_floorplan.tcl > $(V2_SPARE_TOP)/check_floorplan.log 2>&1 \
	  || { tail -n 30 $(V2_SPARE_TOP)/check_floorplan.log; exit 1; }
	@tail -n 1 $(V2_SPARE_TOP)/check_floorplan.log

antenna-boundary-v2:
	@$(MAKE) --no-print-directory antenna-boundary ANTENNA_GDS=$(V2_SPARE_TOP)/final.gds ANTENNA_OUT=$(V2_CHECKS)/antenna

.PHONY: scan-shift-v2 xprop-v2 flat-timing-v2 probe-v2 check-floorplan-v2 antenna-boundary-v2

# spare cover of the 2.0 levels against the bars of their own plan
spare-cover-v2-baq_part:
	@$(call require_files,$(V2_SPARE_PART)/final.def tests/spares/baq_part_v2.toml,spare-cover-v2-baq_part)
	@python3 tests/spares/cover.py --def $(V2_SPARE_PART)/final.def $(foreach lef,$(SPARE_LEFS),--lef $(lef)) \
	  --limits tests/spares/baq_part_v2.toml

spare-cover-v2-baq_top:
	@$(call require_files,$(V2_SPARE_TOP)/final.def $(V2_SPARE_PART)/views/baq_part.lef tests/spares/baq_top_v2.toml,spare-cover-v2-baq_top)
	@python3 tests/spares/cover.py --def $(V2_SPARE_TOP)/final.def $(foreach lef,$(SPARE_LEFS) $(V2_SPARE_PART)/views/baq_part.lef,--lef $(lef)) \
	  --limits tests/spares/baq_top_v2.toml

.PHONY: spare-cover-v2-baq_part spare-cover-v2-baq_top

# The same checks on the spared top of release 3.0, which is 2.0's routed top
# with new spares, and the spared 3.0 partition
V3_CHECKS = build/checks/v3
SIGNOFF_RUN_part_v3 ?= build/signoff/baq_part_v3
SIGNOFF_RUN_top_v3 ?= build/signoff/baq_top_v3

scan-shift-v3:
	@$(MAKE) --no-print-directory scan-shift-baq_top CHECKS=$(V3_CHECKS) \
	  SCAN_NETLISTS_baq_top="$(V3_SPARE_TOP)/final.v $(V3_SPARE_PART)/final.v"

xprop-v3:
	@$(MAKE) --no-print-directory xprop CHECKS=$(V3_CHECKS) \
	  XPROP_RTL="$(V3_SPARE_TOP)/final.v $(V3_SPARE_PART)/final.v"

flat-timing-v3:
	@$(MAKE) --no-print-directory flat-timing CHECKS=$(V3_CHECKS) \
	  SIGNOFF_RUN_baq_part=$(SIGNOFF_RUN_part_v3) SIGNOFF_RUN_baq_top=$(SIGNOFF_RUN_top_v3)

probe-v3: $(V3)/src/patched
	@PROBE_OUT=$(V3_CHECKS)/probe PROBE_DESIGN=designs/baq_top_v3.json bash tests/probe/run.sh

check-floorplan-v3: $(call stamp,$(V3_SPARE_TOP)/11_fill.odb flow/check_floorplan.tcl flow/baq_top/check.tcl signoff/baq_top_v3.limits.toml $(v3_baq_top_SETTINGS))
	@echo "baq_top: check_floorplan of the spared 3.0 top"
	@CHECK_DB=$(V3_SPARE_TOP)/11_fill.odb LIMITS=signoff/baq_top_v3.limits.toml VARIANT=v3 DESIGN=baq_top BUILD_DIR=$(V3_SPARE_TOP) $(LAYOUT) flow/check_floorplan.tcl > $(V3_SPARE_TOP)/check_floorplan.log 2>&1 \
	  || { tail -n 30 $(V3_SPARE_TOP)/check_floorplan.log; exit 1; }
	@tail -n 1 $(V3_SPARE_TOP)/check_floorplan.log

antenna-boundary-v3:
	@$(MAKE) --no-print-directory antenna-boundary ANTENNA_GDS=$(V3_SPARE_TOP)/final.gds ANTENNA_OUT=$(V3_CHECKS)/antenna

spare-cover-v3-baq_part:
	@$(call require_files,$(V3_SPARE_PART)/final.def tests/spares/baq_part_v3.toml,spare-cover-v3-baq_part)
	@python3 tests/spares/cover.py --def $(V3_SPARE_PART)/final.def $(foreach lef,$(SPARE_LEFS),--lef $(lef)) \
	  --limits tests/spares/baq_part_v3.toml

spare-cover-v3-baq_top:
	@$(call require_files,$(V3_SPARE_TOP)/final.def $(V3_SPARE_PART)/views/baq_part.lef tests/spares/baq_top_v3.toml,spare-cover-v3-baq_top)
	@python3 tests/spares/cover.py --def $(V3_SPARE_TOP)/final.def $(foreach lef,$(SPARE_LEFS) $(V3_SPARE_PART)/views/baq_part.lef,--lef $(lef)) \
	  --limits tests/spares/baq_top_v3.toml

.PHONY: scan-shift-v3 xprop-v3 flat-timing-v3 probe-v3 check-floorplan-v3 antenna-boundary-v3 spare-cover-v3-baq_part spare-cover-v3-baq_top

.PHONY: scan-shift-spares xprop-spares flat-timing-spares probe-spares check-floorplan-spares antenna-boundary-spares \
  spare-cover-baq_part spare-cover-baq_top
