EDGES = $(CHECKS)/edges
EDGES_UNMENDED = $(EDGES)/unmended
EDGES_UNMENDED_PATCHES = eco/rtl.patch eco/bench.patch eco/bench_edge.patch

# file list of a run: $(1) patched sources
edges_files = $(call cell_models) $(call memory_models,$(baq_part_MACROS) $(baq_top_MACROS)) tests/models/sg13g2_slgcp_1.v \
  $(addprefix $(1)/,$(sort $(baq_part_RTL) $(baq_top_RTL)) tb/baq_model.sv tb/baq_tb.sv) tests/edges/sram_edges.sv

# reset_edge run: $(1) patched sources, $(2) run folder
define edges_run
	@rm -rf $(2)
	@mkdir -p $(2)
	@$(call require_files,$(call edges_files,$(1)),$@)
	@printf '%s\n' $(call edges_files,$(1)) > $(2)/files.f
	@timeout $(CHECK_TIME_LIMIT) $(call simulate,$(2)/files.f,baq_tb) +test=reset_edge > $(2)/reset_edge.log 2>&1; \
	  echo "$@: simulation ended with status $$?"
	@grep -E '^(BENCH|sram edges:|EDGES)' $(2)/reset_edge.log || tail -n 20 $(2)/reset_edge.log
endef

# 2.1's sources
sram-edges: $(V2)/src/patched
	$(call edges_run,$(V2)/src,$(EDGES)/mended)
	@grep -q '^BENCH PASS' $(EDGES)/mended/reset_edge.log || { echo "sram-edges: the bench did not pass"; exit 1; }
	@grep -q '^EDGES PASS' $(EDGES)/mended/reset_edge.log || { echo "sram-edges: the monitor did not pass"; exit 1; }

$(EDGES_UNMENDED)/src/patched: $(call stamp,$(EDGES_UNMENDED_PATCHES) $(ECO_SOURCES))
	@echo "edges: 2.0's RTL with 2.1's bench"
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r rtl tb $(@D)/
	@for patch in $(EDGES_UNMENDED_PATCHES); do patch -s -p1 -d $(@D) < $$patch || exit 1; done
	@touch $@

# 2.0's RTL, whose waveform table wrapper clears the memory's inputs as rst_n
# falls. The run must be seen to fail there, on the waveform table.
sram-edges-unmended: $(EDGES_UNMENDED)/src/patched
	$(call edges_run,$(EDGES_UNMENDED)/src,$(EDGES_UNMENDED)/run)
	@grep -Eq '^EDGES FAIL: [1-9][0-9]* changes between edges at the waveform table and [0-9]+ at the others, [1-9][0-9]* falls during' \
	  $(EDGES_UNMENDED)/run/reset_edge.log || { echo "sram-edges-unmended: the fault of 2.0 was not found"; exit 1; }
	@echo "sram-edges-unmended: the waveform table's inputs were seen changing between edges on 2.0's RTL"

.PHONY: sram-edges sram-edges-unmended
