# SDC views of a release, one for each level, mode and corner, from the
# sign-off runs of its hand-off set (handoff_RELEASE). Sign-off finds the
# reference register of the port delays anew at each corner, so each corner
# gets a view of its own. OpenROAD writes and checks them, because the
# layout tool times an output delay against a reference pin apart from
# sign-off (tools/README.rst).
SDC_VIEWS = build/sdc
SDC_RELEASES = 1.2 2.1 3.0 3.1 3.2 3.3 3.4 3.5
SDC_LEVELS = baq_part baq_top
SDC_MODES = func shift
SDC_CORNERS = slow typ fast
SDC_HELPER = /opt/signoff/sdc.tcl
SDC_TIMER = openroad -no_splash -exit

sdc_corner_slow = slow_1p08V_125C
sdc_corner_typ = typ_1p20V_25C
sdc_corner_fast = fast_1p32V_m40C
sdc_sram_corner_slow = slow_1p08V_125C
sdc_sram_corner_typ = typ_1p20V_25C
sdc_sram_corner_fast = fast_1p32V_m55C

# what a session reads: $(1) release, $(2) level, $(3) corner
sdc_run_baq_top = $(word 2,$(handoff_$(1)))
sdc_run_baq_part = $(word 5,$(handoff_$(1)))
sdc_block_views = $(word 4,$(handoff_$(1)))/views
sdc_netlist = $(call sdc_run_$(2),$(1))/layout/final.v
sdc_spef = $(call sdc_run_$(2),$(1))/parasitics/$(sdc_corner_$(3)).spef
sdc_lefs = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$($(2)_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef) \
  $(foreach block,$($(2)_BLOCKS),$(call sdc_block_views,$(1))/$(block).lef)
sdc_libs = $(PLATFORM)/lib/sg13g2_stdcell_$(sdc_corner_$(3)).lib \
  $(foreach macro,$($(2)_MACROS),$(SRAM_VIEWS)/lib/$(macro)_$(sdc_sram_corner_$(3)).lib) \
  $(foreach block,$($(2)_BLOCKS),$(call sdc_block_views,$(1))/$(block)_$(3).lib)
sdc_inputs = $(call sdc_netlist,$(1),$(2)) $(call sdc_spef,$(1),$(2),$(3)) $(call sdc_lefs,$(1),$(2)) $(call sdc_libs,$(1),$(2),$(3))
sdc_session = DESIGN=$(2) SDC_LEFS="$(abspath $(call sdc_lefs,$(1),$(2)))" SDC_LIBS="$(abspath $(call sdc_libs,$(1),$(2),$(3)))" \
  NETLIST=$(abspath $(call sdc_netlist,$(1),$(2))) SPEF=$(abspath $(call sdc_spef,$(1),$(2),$(3)))

# one view: $(1) release, $(2) level, $(3) mode, $(4) corner
# Its inputs are listed beside it with their checksums, so that the
# hand-off can refuse a view older than the content of any of them. The
# partition's views are listed but not stamped, so that writing a view never
# remakes the partition's layout. A new view of the partition needs a new
# sign-off run of the top, whose netlist and parasitics are stamped.
sdc_block_files = $(foreach block,$($(2)_BLOCKS),$(call sdc_block_views,$(1))/$(block).lef $(call sdc_block_views,$(1))/$(block)_$(3).lib)

define sdc_view
$(SDC_VIEWS)/$(1)/$(2)_$(3)_$(4).sdc: $$(call stamp,flow/sdc_view.tcl constraints/$(2).sdc $(SDC_HELPER) \
  $(filter-out $(call sdc_block_files,$(1),$(2),$(4)),$(call sdc_inputs,$(1),$(2),$(4))))
	@mkdir -p $$(@D)
	@echo "$(1): $(2) $(3) $(4) sdc view"
	@sha256sum flow/sdc_view.tcl constraints/$(2).sdc $(SDC_HELPER) $(call sdc_inputs,$(1),$(2),$(4)) > $$@.inputs.new
	@$(call sdc_session,$(1),$(2),$(4)) SIGNOFF_MODE=$(3) SDC_VIEW=$$@ THREADS=$$(CHECK_THREADS) \
	  $(SDC_TIMER) flow/sdc_view.tcl > $$(basename $$@).log 2>&1 || { tail -n 30 $$(basename $$@).log; exit 1; }
	@mv $$@.inputs.new $$@.inputs
endef

sdc_release_views = $(foreach level,$(SDC_LEVELS),$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(SDC_VIEWS)/$(1)/$(level)_$(mode)_$(corner).sdc)))

$(foreach release,$(SDC_RELEASES),$(if $(handoff_$(release)),\
  $(foreach level,$(SDC_LEVELS),$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),\
    $(eval $(call sdc_view,$(release),$(level),$(mode),$(corner))))))\
  $(eval sdc-$(release): $(call sdc_release_views,$(release)))\
  $(eval .PHONY: sdc-$(release))))

# flat timing of each release, for its in-context slack
handoff_flat_1.2 = $(SPARE_CHECKS)/flat
handoff_flat_2.1 = $(V2_CHECKS)/flat
$(foreach release,3.0 3.1 3.2 3.3 3.4 3.5,$(eval handoff_flat_$(release) = $(V3_CHECKS)/flat))
context_run = release $(1) (sign-off runs $(notdir $(call sdc_run_baq_part,$(1))) and $(notdir $(call sdc_run_baq_top,$(1))))

# the integration manual's table, from the flat timing of the release
# handed off
CONTEXT_RELEASE ?= $(HANDOFF_RELEASE)
CONTEXT_RUN ?= $(call context_run,$(CONTEXT_RELEASE))

context-slack:
	@test -n "$(handoff_$(CONTEXT_RELEASE))" -a -n "$(handoff_flat_$(CONTEXT_RELEASE))" \
	  || { echo "context-slack: no hand-off set or flat timing of release $(CONTEXT_RELEASE)"; exit 1; }
	@python3 scripts/context_slack.py $(handoff_flat_$(CONTEXT_RELEASE)) --run "$(CONTEXT_RUN)" --update doc/integration.rst

.PHONY: context-slack
