include tools/tools.mk
.DEFAULT_GOAL := all

THREADS ?= 8
export THREADS
export SIGNOFF_MODE ?= func
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# database that a level's abstract and timing views are written from; the
# views need the routed and filled one, since extraction reads its wires
export VIEW_DB ?= 11_fill.odb

all: timing-baq_part abstract-baq_part equivalence-baq_part timing-baq_top check-floorplan-baq_part check-floorplan-baq_top

KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_VIEWS = $(KIT)/sg13g2_sram
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CORNERS = slow typ fast

COMMON_RTL = $(sort $(wildcard rtl/common/*.sv))
baq_part_RTL = $(sort $(wildcard rtl/part/*.sv)) $(COMMON_RTL)
baq_top_RTL = $(sort $(wildcard rtl/top/*.sv)) $(COMMON_RTL)

baq_part_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist
baq_top_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
baq_part_BLOCKS =
baq_top_BLOCKS = baq_part

# A stage is redone only when the content of an input changes. Each input
# has a stamp of its checksum, which is rewritten only when that differs.
STAMPS = build/stamps
stamp = $(patsubst %,$(STAMPS)/%.md5,$(1))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

.SECONDARY:
.DELETE_ON_ERROR:

FLOW_SETUP = flow/setup.tcl flow/kit.tcl flow/read_timing.tcl flow/metrics.tcl

# layout stage: $(1) level, $(2) script
define layout
	@echo "$(1): $(2)"
	@DESIGN=$(1) BUILD_DIR=$(or $(3),build/$(1)) $(LAYOUT) flow/$(2).tcl > $(or $(3),build/$(1))/$(2).log 2>&1 \
	  || { tail -n 30 $(or $(3),build/$(1))/$(2).log; exit 1; }
endef

# extraction rules of each corner, derived from the kit's corner rules
RCX = build/rcx
$(foreach corner,$(CORNERS),$(RCX)/sg13g2_$(corner).rules): $(RCX)/sg13g2_%.rules: $(call stamp,flow/corner_rules.tcl)
	@mkdir -p $(@D)
	@tclsh flow/corner_rules.tcl $* $@ > $(RCX)/sg13g2_$*.log 2>&1 || { cat $(RCX)/sg13g2_$*.log; exit 1; }
	@cat $(RCX)/sg13g2_$*.log

# timing view of a level: $(1) level, $(2) corner, $(3) build folder if not the level's
define timing_view
$(or $(3),build/$(1))/views/$(1)_$(2).lib: $$(call stamp,$(or $(3),build/$(1))/$$(VIEW_DB) flow/timing_model.tcl $$(RCX)/sg13g2_$(2).rules $$($(1)_SETTINGS))
	@mkdir -p $$(@D)
	@echo "$(or $(3),$(1)): $(2) timing view"
	@CORNER=$(2) DESIGN=$(1) BUILD_DIR=$(or $(3),build/$(1)) EXTRACTION_RULES=$$(RCX)/sg13g2_$(2).rules $$(LAYOUT) flow/timing_model.tcl \
	  > $(or $(3),build/$(1))/timing_model_$(2).log 2>&1 || { tail -n 30 $(or $(3),build/$(1))/timing_model_$(2).log; exit 1; }
endef

define level
$(1)_SETTINGS = $$(FLOW_SETUP) flow/$(1)/settings.tcl constraints/$(1).sdc
$(1)_BLOCK_GDS = $$(foreach block,$$($(1)_BLOCKS),build/$$(block)/final.gds)
$(1)_BLOCK_VIEWS = $$(foreach block,$$($(1)_BLOCKS),build/$$(block)/views/$$(block).lef build/$$(block)/views/$$(block)_budget.lib)

build/$(1)/synth.v: $$(call stamp,tools/synth.tcl constraints/$(1).sdc $$($(1)_RTL) $$($(1)_BLOCK_VIEWS))
	@mkdir -p $$(@D)
	@echo "$(1): synthesis"
	@DESIGN=$(1) OUT_DIR=$$(@D) SDC=constraints/$(1).sdc RTL_FILES="$$($(1)_RTL)" \
	  MACRO_LIBS="$$(foreach m,$$($(1)_MACROS),$$(SRAM_VIEWS)/lib/$$(m)_slow_1p08V_125C.lib) $$(filter %.lib,$$($(1)_BLOCK_VIEWS))" \
	  MACRO_LEFS="$$(foreach m,$$($(1)_MACROS),$$(SRAM_VIEWS)/lef/$$(m).lef) $$(filter %.lef,$$($(1)_BLOCK_VIEWS))" \
	  $$(SYNTHESIZE) > $$(@D)/synth.log 2>&1 || { tail -n 30 $$(@D)/synth.log; exit 1; }

build/$(1)/1_floorplan.odb: $$(call stamp,build/$(1)/synth.v flow/floorplan.tcl flow/tracks.tcl flow/pins.tcl flow/$(1)/floorplan.tcl $$($(1)_SETTINGS) $$($(1)_BLOCK_VIEWS))
	$$(call layout,$(1),floorplan)

build/$(1)/2_scan_swap.odb: $$(call stamp,build/$(1)/1_floorplan.odb flow/scan_swap.tcl $$($(1)_SETTINGS))
	$$(call layout,$(1),scan_swap)

build/$(1)/3_pdn.odb: $$(call stamp,build/$(1)/2_scan_swap.odb flow/pdn.tcl flow/$(1)/pdn.tcl $$($(1)_SETTINGS))
	$$(call layout,$(1),pdn)

build/$(1)/4_global_place.odb: $$(call stamp,build/$(1)/3_pdn.odb flow/place.tcl $$($(1)_SETTINGS))
	$$(call layout,$(1),place)

build/$(1)/5_scan_stitch.odb: $$(call stamp,build/$(1)/4_global_place.odb flow/scan_stitch.tcl $$($(1)_SETTINGS))
	$$(call layout,$(1),scan_stitch)

build/$(1)/6_place.odb: $$(call stamp,build/$(1)/5_scan_stitch.odb flow/legalize.tcl $$($(1)_SETTINGS))
	$$(call layout,$(1),legalize)

build/$(1)/7_cts.odb: $$(call stamp,build/$(1)/6_place.odb flow/cts.tcl $$($(1)_SETTINGS))
	$$(call layout,$(1),cts)

build/$(1)/8_cts_repair.odb: $$(call stamp,build/$(1)/7_cts.odb flow/cts_repair.tcl $$($(1)_SETTINGS))
	$$(call layout,$(1),cts_repair)

build/$(1)/9_global_route.odb: $$(call stamp,build/$(1)/8_cts_repair.odb flow/global_route.tcl flow/block_antennas.tcl $$($(1)_SETTINGS))
	$$(call layout,$(1),global_route)

build/$(1)/10_route.odb: $$(call stamp,build/$(1)/9_global_route.odb flow/detailed_route.tcl $$($(1)_SETTINGS))
	$$(call layout,$(1),detailed_route)

build/$(1)/final.def: $$(call stamp,build/$(1)/10_route.odb flow/fill.tcl $$($(1)_SETTINGS))
	$$(call layout,$(1),fill)

build/$(1)/11_fill.odb: build/$(1)/final.def ;
build/$(1)/place.def: build/$(1)/6_place.odb ;
build/$(1)/cts.def: build/$(1)/8_cts_repair.odb ;

build/$(1)/final.gds: $$(call stamp,build/$(1)/final.def flow/merge_gds.py $$($(1)_BLOCK_GDS) $$($(1)_BLOCK_VIEWS))
	@echo "$(1): gds"
	@DESIGN=$(1) BUILD_DIR=build/$(1) MACRO_GDS="$$(foreach m,$$($(1)_MACROS),$$(SRAM_VIEWS)/gds/$$(m).gds) $$($(1)_BLOCK_GDS)" \
	  MACRO_LEFS="$$(foreach m,$$($(1)_MACROS),$$(SRAM_VIEWS)/lef/$$(m).lef) $$(filter %.lef,$$($(1)_BLOCK_VIEWS))" \
	  klayout -zz -r flow/merge_gds.py > build/$(1)/merge_gds.log 2>&1 \
	  || { tail -n 30 build/$(1)/merge_gds.log; exit 1; }

build/$(1)/6_place_timing.rpt: $$(call stamp,build/$(1)/6_place.odb flow/report_timing.tcl $$($(1)_SETTINGS))
	$$(call layout,$(1),report_timing)
	@head -n 2 $$@

build/$(1)/views/$(1).lef: $$(call stamp,build/$(1)/$$(VIEW_DB) flow/abstract_lef.tcl $$($(1)_SETTINGS))
	@mkdir -p $$(@D)
	$$(call layout,$(1),abstract_lef)

$$(foreach corner,$$(CORNERS),$$(eval $$(call timing_view,$(1),$$(corner))))
build/$(1)/views/$(1)_budget.lib: build/$(1)/views/$(1)_slow.lib ;

synth-$(1): build/$(1)/synth.v
floorplan-$(1): build/$(1)/1_floorplan.odb
scan-swap-$(1): build/$(1)/2_scan_swap.odb
pdn-$(1): build/$(1)/3_pdn.odb
place-$(1): build/$(1)/4_global_place.odb
scan-stitch-$(1): build/$(1)/5_scan_stitch.odb
legalize-$(1): build/$(1)/6_place.odb
timing-$(1): build/$(1)/6_place_timing.rpt
cts-$(1): build/$(1)/7_cts.odb
cts-repair-$(1): build/$(1)/8_cts_repair.odb
global-route-$(1): build/$(1)/9_global_route.odb
route-$(1): build/$(1)/10_route.odb
fill-$(1): build/$(1)/final.def
gds-$(1): build/$(1)/final.gds
abstract-$(1): build/$(1)/views/$(1).lef $$(foreach corner,$$(CORNERS),build/$(1)/views/$(1)_$$(corner).lib)

build/$(1)/%.png: $$(call stamp,build/$(1)/%.def flow/picture.tcl flow/$(1)/settings.tcl)
	@echo "$(1): picture of $$*"
	@STAGE=$$* DESIGN=$(1) BUILD_DIR=build/$(1) QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > build/$(1)/picture_$$*.log 2>&1 \
	  || { tail -n 30 build/$(1)/picture_$$*.log; exit 1; }

picture-$(1): build/$(1)/place.png build/$(1)/cts.png build/$(1)/final.png

build/$(1)/equivalence/in/net.v: $$(call stamp,build/$(1)/6_place.odb flow/equiv_netlist.tcl $$($(1)_SETTINGS))
	$$(call layout,$(1),equiv_netlist)

equivalence-$(1): build/$(1)/equivalence/in/net.v
	@echo "$(1): equivalence"
	$$(call prove,$(1),$$($(1)_RTL),$$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $$(foreach m,$$($(1)_MACROS),$$(SRAM_VIEWS)/lib/$$(m)_slow_1p08V_125C.lib))

check-floorplan-$(1): $$(call stamp,build/$(1)/6_place.odb flow/check_floorplan.tcl flow/$(1)/check.tcl signoff/$(1).limits.toml $$($(1)_SETTINGS))
	$$(call layout,$(1),check_floorplan)
	@tail -n 1 build/$(1)/check_floorplan.log

.PHONY: equivalence-$(1) picture-$(1) synth-$(1) floorplan-$(1) scan-swap-$(1) pdn-$(1) place-$(1) scan-stitch-$(1) legalize-$(1) timing-$(1) abstract-$(1) check-floorplan-$(1) \
  cts-$(1) cts-repair-$(1) global-route-$(1) route-$(1) fill-$(1) gds-$(1)
endef

$(eval $(call level,baq_part))
$(eval $(call level,baq_top))

# First ECO of the top. The patches apply to a copy of the released RTL and
# bench, the patched top is synthesized as 1.0's was, and its changed logic
# is carried into 1.0's routed top; the partition's 1.0 views are read.
ECO = build/eco1
ECO_PATCHES = eco/rtl.patch eco/bench.patch
baq_top_eco1_RTL = $(addprefix $(ECO)/src/,$(baq_top_RTL))
ECO_SOURCES = $(sort $(baq_part_RTL) $(baq_top_RTL)) tb/baq_model.sv tb/baq_tb.sv

$(ECO)/src/patched: $(call stamp,$(ECO_PATCHES) $(ECO_SOURCES))
	@echo "eco1: patched sources"
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r rtl tb $(@D)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(@D) < $$patch || exit 1; done
	@touch $@

$(baq_top_eco1_RTL) $(ECO)/src/tb/baq_model.sv $(ECO)/src/tb/baq_tb.sv: $(ECO)/src/patched ;

$(ECO)/synth.v: $(call stamp,tools/synth.tcl constraints/baq_top.sdc $(baq_top_eco1_RTL) $(baq_top_BLOCK_VIEWS))
	@mkdir -p $(@D)
	@echo "eco1: synthesis"
	@DESIGN=baq_top OUT_DIR=$(@D) SDC=constraints/baq_top.sdc RTL_FILES="$(baq_top_eco1_RTL)" \
	  MACRO_LIBS="$(foreach m,$(baq_top_MACROS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib) $(filter %.lib,$(baq_top_BLOCK_VIEWS))" \
	  MACRO_LEFS="$(foreach m,$(baq_top_MACROS),$(SRAM_VIEWS)/lef/$(m).lef) $(filter %.lef,$(baq_top_BLOCK_VIEWS))" \
	  $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }

# the logic that differs, from both synthesized netlists and 1.0's routed one
$(ECO)/patch.tcl: $(call stamp,flow/eco_patch.py build/baq_top/synth.v $(ECO)/synth.v build/baq_top/final.v)
	@echo "eco1: patch"
	@python3 flow/eco_patch.py --liberty $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(foreach m,$(baq_top_MACROS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib) $(filter %.lib,$(baq_top_BLOCK_VIEWS)) \
	  --old build/baq_top/synth.v --new $(ECO)/synth.v --routed build/baq_top/final.v \
	  --prefix eco1_ --out $@ > $(ECO)/patch.log 2>&1 || { tail -n 30 $(ECO)/patch.log; exit 1; }
	@grep '^patch:' $(ECO)/patch.log

$(ECO)/final.def: $(call stamp,build/baq_top/11_fill.odb $(ECO)/patch.tcl flow/eco.tcl $(baq_top_SETTINGS) $(baq_top_BLOCK_VIEWS))
	$(call layout,baq_top,eco,$(ECO))

$(ECO)/11_fill.odb $(ECO)/final.v: $(ECO)/final.def ;

$(ECO)/final.gds: $(call stamp,$(ECO)/final.def flow/merge_gds.py $(baq_top_BLOCK_GDS) $(baq_top_BLOCK_VIEWS))
	@echo "eco1: gds"
	@DESIGN=baq_top BUILD_DIR=$(ECO) MACRO_GDS="$(foreach m,$(baq_top_MACROS),$(SRAM_VIEWS)/gds/$(m).gds) $(baq_top_BLOCK_GDS)" \
	  MACRO_LEFS="$(foreach m,$(baq_top_MACROS),$(SRAM_VIEWS)/lef/$(m).lef) $(filter %.lef,$(baq_top_BLOCK_VIEWS))" \
	  klayout -zz -r flow/merge_gds.py > $(ECO)/merge_gds.log 2>&1 \
	  || { tail -n 30 $(ECO)/merge_gds.log; exit 1; }

$(ECO)/final.png: $(call stamp,$(ECO)/final.def flow/picture.tcl flow/baq_top/settings.tcl)
	@echo "eco1: picture of final"
	@STAGE=final DESIGN=baq_top BUILD_DIR=$(ECO) QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(ECO)/picture_final.log 2>&1 \
	  || { tail -n 30 $(ECO)/picture_final.log; exit 1; }

# the released RTL with the patched bench, whose new run must fail there
eco-sources-released-rtl:
	@echo "eco1: released RTL, patched bench"
	@rm -rf $(ECO)/src
	@mkdir -p $(ECO)/src
	@cp -r rtl tb $(ECO)/src/
	@patch -s -p1 -d $(ECO)/src < eco/bench.patch

# the patch's cells in the east column, marked on the GDS
$(ECO)/final_patch.png: $(call stamp,$(ECO)/final.gds flow/patch_picture.py)
	@echo "eco1: picture of the patch"
	@DESIGN=baq_top BUILD_DIR=$(ECO) PATCH_PREFIX=eco1_ klayout -zz -r flow/patch_picture.py > $(ECO)/patch_picture.log 2>&1 \
	  || { tail -n 30 $(ECO)/patch_picture.log; exit 1; }

eco-sources: $(ECO)/src/patched
synth-eco1: $(ECO)/synth.v
patch-eco1: $(ECO)/patch.tcl
eco1: $(ECO)/final.gds $(ECO)/final.png $(ECO)/final_patch.png

.PHONY: eco-sources eco-sources-released-rtl synth-eco1 patch-eco1 eco1

# Spare cells of release 1.2, added to the routed partition of 1.0 and the
# routed top of 1.1 in free sites, with every start cell locked. The top
# reads the spared partition's views.
SPARES = build/spares
SPARE_PART = $(SPARES)/baq_part
SPARE_TOP = $(SPARES)/baq_top
spare_top_BLOCK_VIEWS = $(SPARE_PART)/views/baq_part.lef $(SPARE_PART)/views/baq_part_budget.lib

$(SPARE_PART)/final.def: export START_DB = build/baq_part/11_fill.odb
$(SPARE_PART)/final.def: $(call stamp,build/baq_part/11_fill.odb flow/spares.tcl flow/baq_part/spares.tcl $(baq_part_SETTINGS))
	@mkdir -p $(@D)
	$(call layout,baq_part,spares,$(SPARE_PART))

$(SPARE_TOP)/final.def: export START_DB = $(ECO)/11_fill.odb
$(SPARE_TOP)/final.def: $(call stamp,$(ECO)/11_fill.odb flow/spares.tcl flow/baq_top/spares.tcl $(baq_top_SETTINGS) $(spare_top_BLOCK_VIEWS))
	@mkdir -p $(@D)
	$(call layout,baq_top,spares,$(SPARE_TOP))

$(SPARE_PART)/11_fill.odb $(SPARE_PART)/final.v: $(SPARE_PART)/final.def ;
$(SPARE_TOP)/11_fill.odb $(SPARE_TOP)/final.v: $(SPARE_TOP)/final.def ;

$(SPARE_PART)/views/baq_part.lef: $(call stamp,$(SPARE_PART)/$(VIEW_DB) flow/abstract_lef.tcl $(baq_part_SETTINGS))
	@mkdir -p $(@D)
	$(call layout,baq_part,abstract_lef,$(SPARE_PART))

$(foreach corner,$(CORNERS),$(eval $(call timing_view,baq_part,$(corner),$(SPARE_PART))))
$(SPARE_PART)/views/baq_part_budget.lib: $(SPARE_PART)/views/baq_part_slow.lib ;

$(SPARE_PART)/final.gds: $(call stamp,$(SPARE_PART)/final.def flow/merge_gds.py)
	@echo "$(SPARE_PART): gds"
	@DESIGN=baq_part BUILD_DIR=$(SPARE_PART) MACRO_GDS="$(foreach m,$(baq_part_MACROS),$(SRAM_VIEWS)/gds/$(m).gds)" \
	  MACRO_LEFS="$(foreach m,$(baq_part_MACROS),$(SRAM_VIEWS)/lef/$(m).lef)" \
	  klayout -zz -r flow/merge_gds.py > $(SPARE_PART)/merge_gds.log 2>&1 \
	  || { tail -n 30 $(SPARE_PART)/merge_gds.log; exit 1; }

$(SPARE_TOP)/final.gds: $(call stamp,$(SPARE_TOP)/final.def flow/merge_gds.py $(SPARE_PART)/final.gds $(spare_top_BLOCK_VIEWS))
	@echo "$(SPARE_TOP): gds"
	@DESIGN=baq_top BUILD_DIR=$(SPARE_TOP) MACRO_GDS="$(foreach m,$(baq_top_MACROS),$(SRAM_VIEWS)/gds/$(m).gds) $(SPARE_PART)/final.gds" \
	  MACRO_LEFS="$(foreach m,$(baq_top_MACROS),$(SRAM_VIEWS)/lef/$(m).lef) $(filter %.lef,$(spare_top_BLOCK_VIEWS))" \
	  klayout -zz -r flow/merge_gds.py > $(SPARE_TOP)/merge_gds.log 2>&1 \
	  || { tail -n 30 $(SPARE_TOP)/merge_gds.log; exit 1; }

# the whole level, and the spares marked on the GDS
$(SPARES)/%/final.png: $(call stamp,$(SPARES)/%/final.def flow/picture.tcl flow/%/settings.tcl)
	@echo "$(SPARES)/$*: picture of final"
	@STAGE=final DESIGN=$* BUILD_DIR=$(SPARES)/$* QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(SPARES)/$*/picture_final.log 2>&1 \
	  || { tail -n 30 $(SPARES)/$*/picture_final.log; exit 1; }

$(SPARES)/%/spares.png: $(call stamp,$(SPARES)/%/final.gds flow/patch_picture.py)
	@echo "$(SPARES)/$*: picture of the spares"
	@DESIGN=$* BUILD_DIR=$(SPARES)/$* PATCH_PREFIX=spare_ PICTURE=spares.png MARK_GROW=8 klayout -zz -r flow/patch_picture.py > $(SPARES)/$*/spares_picture.log 2>&1 \
	  || { tail -n 30 $(SPARES)/$*/spares_picture.log; exit 1; }

spares-part: $(SPARE_PART)/final.gds $(SPARE_PART)/views/baq_part.lef $(foreach corner,$(CORNERS),$(SPARE_PART)/views/baq_part_$(corner).lib) \
  $(SPARE_PART)/final.png $(SPARE_PART)/spares.png
spares-top: $(SPARE_TOP)/final.gds $(SPARE_TOP)/final.png $(SPARE_TOP)/spares.png
spares: spares-part spares-top

.PHONY: spares-part spares-top spares

# Release 2.0: new base layers with a planned clock tree at each level and
# balanced scan chains (implementation manual, Clock trees and scan chains of
# release 2.0). The partition keeps 1.0's stages up to placement, whose
# inputs are the same, and builds its clock tree and all after it anew; the
# top is laid out anew from the patched RTL's synthesized netlist with the
# 2.0 partition's views. The spare stage then runs on both, as in 1.2.
# Release 2.1 is 2.0 with the waveform table's memory inputs changing only
# at clock edges (implementation manual, Resets). Its top is synthesized
# from 2.0's RTL with that patch and laid out anew in these folders with
# 2.0's settings, on 2.0's partition. 2.0's own top, which 3.0 keeps, is
# laid out from 1.1's netlist in V20_TOP.
V2 = build/v2
V2_PART = $(V2)/baq_part
V2_TOP = $(V2)/baq_top
V20_TOP = $(V2)/baq_top_20
V2_PATCHES = eco/rtl.patch eco/bench.patch eco/wave_edge.patch eco/bench_edge.patch
baq_top_v2_RTL = $(addprefix $(V2)/src/,$(baq_top_RTL))
V2_SPARE_PART = $(V2)/spares/baq_part
V2_SPARE_TOP = $(V2)/spares/baq_top
v2_baq_part_SETTINGS = $(baq_part_SETTINGS) flow/baq_part/v2.tcl $(LAYOUT_HOOKS)
v2_baq_top_SETTINGS = $(baq_top_SETTINGS) flow/baq_top/v2.tcl $(LAYOUT_HOOKS)
v2_top_BLOCK_VIEWS = $(V2_PART)/views/baq_part.lef $(V2_PART)/views/baq_part_budget.lib
v2_spare_top_BLOCK_VIEWS = $(V2_SPARE_PART)/views/baq_part.lef $(V2_SPARE_PART)/views/baq_part_budget.lib

# a stage of 2.0: $(1) level, $(2) folder, $(3) database made, $(4) script,
# $(5) inputs
# The release's settings are named in the recipe alone, since make passes a
# target's variables on to its prerequisites, which 1.x's stages are.
define v2_stage
$(2)/$(3): $$(call stamp,$(5) flow/$(4).tcl $$(v2_$(1)_SETTINGS))
	@mkdir -p $$(@D)
	@echo "$(2): $(4)"
	@VARIANT=v2 DESIGN=$(1) BUILD_DIR=$(2) $$(LAYOUT) flow/$(4).tcl > $(2)/$(4).log 2>&1 \
	  || { tail -n 30 $(2)/$(4).log; exit 1; }
endef

$(V2_PART)/6_place.odb: $(call stamp,build/baq_part/6_place.odb)
	@mkdir -p $(@D)
	@cp build/baq_part/6_place.odb $@

$(V2)/src/patched: $(call stamp,$(V2_PATCHES) $(ECO_SOURCES))
	@echo "v2: patched sources"
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r rtl tb $(@D)/
	@for patch in $(V2_PATCHES); do patch -s -p1 -d $(@D) < $$patch || exit 1; done
	@touch $@

$(addprefix $(V2)/src/,$(sort $(baq_part_RTL) $(baq_top_RTL)) tb/baq_model.sv tb/baq_tb.sv): $(V2)/src/patched ;

# 2.1's top, synthesized as 1.1's was, with 1.0's partition views
$(V2_TOP)/synth.v: $(call stamp,tools/synth.tcl constraints/baq_top.sdc $(baq_top_v2_RTL) $(baq_top_BLOCK_VIEWS))
	@mkdir -p $(@D)
	@echo "$(V2_TOP): synthesis"
	@DESIGN=baq_top OUT_DIR=$(@D) SDC=constraints/baq_top.sdc RTL_FILES="$(baq_top_v2_RTL)" \
	  MACRO_LIBS="$(foreach m,$(baq_top_MACROS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib) $(filter %.lib,$(baq_top_BLOCK_VIEWS))" \
	  MACRO_LEFS="$(foreach m,$(baq_top_MACROS),$(SRAM_VIEWS)/lef/$(m).lef) $(filter %.lef,$(baq_top_BLOCK_VIEWS))" \
	  $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }

# 2.0's top, from 1.1's netlist
$(V20_TOP)/synth.v: $(call stamp,$(ECO)/synth.v)
	@mkdir -p $(@D)
	@cp $(ECO)/synth.v $@

$(eval $(call v2_stage,baq_part,$(V2_PART),7_cts.odb,cts,$(V2_PART)/6_place.odb))
$(eval $(call v2_stage,baq_part,$(V2_PART),8_cts_repair.odb,cts_repair,$(V2_PART)/7_cts.odb))
$(eval $(call v2_stage,baq_part,$(V2_PART),9_global_route.odb,global_route,$(V2_PART)/8_cts_repair.odb flow/block_antennas.tcl))
$(eval $(call v2_stage,baq_part,$(V2_PART),10_route.odb,detailed_route,$(V2_PART)/9_global_route.odb))
$(eval $(call v2_stage,baq_part,$(V2_PART),final.def,fill,$(V2_PART)/10_route.odb))

# the top's stages, in 2.1's folder and in 2.0's: $(1) folder
define v2_top_stages
$(eval $(call v2_stage,baq_top,$(1),1_floorplan.odb,floorplan,$(1)/synth.v flow/tracks.tcl flow/pins.tcl flow/baq_top/floorplan.tcl $(v2_top_BLOCK_VIEWS)))
$(eval $(call v2_stage,baq_top,$(1),2_scan_swap.odb,scan_swap,$(1)/1_floorplan.odb))
$(eval $(call v2_stage,baq_top,$(1),3_pdn.odb,pdn,$(1)/2_scan_swap.odb flow/baq_top/pdn.tcl))
$(eval $(call v2_stage,baq_top,$(1),4_global_place.odb,place,$(1)/3_pdn.odb))
$(eval $(call v2_stage,baq_top,$(1),5_scan_stitch.odb,scan_stitch,$(1)/4_global_place.odb))
$(eval $(call v2_stage,baq_top,$(1),6_place.odb,legalize,$(1)/5_scan_stitch.odb))
$(eval $(call v2_stage,baq_top,$(1),7_cts.odb,cts,$(1)/6_place.odb))
$(eval $(call v2_stage,baq_top,$(1),8_cts_repair.odb,cts_repair,$(1)/7_cts.odb))
$(eval $(call v2_stage,baq_top,$(1),9_global_route.odb,global_route,$(1)/8_cts_repair.odb flow/block_antennas.tcl))
$(eval $(call v2_stage,baq_top,$(1),10_route.odb,detailed_route,$(1)/9_global_route.odb))
$(eval $(call v2_stage,baq_top,$(1),final.def,fill,$(1)/10_route.odb))
$(1)/11_fill.odb $(1)/final.v: $(1)/final.def ;
$(1)/6_place.def: $(1)/6_place.odb ;
endef
$(eval $(call v2_top_stages,$(V2_TOP)))
$(eval $(call v2_top_stages,$(V20_TOP)))

$(V2_PART)/11_fill.odb $(V2_PART)/final.v: $(V2_PART)/final.def ;

$(V2_PART)/views/baq_part.lef: $(call stamp,$(V2_PART)/$(VIEW_DB) flow/abstract_lef.tcl $(v2_baq_part_SETTINGS))
	@mkdir -p $(@D)
	$(call layout,baq_part,abstract_lef,$(V2_PART))

$(foreach corner,$(CORNERS),$(eval $(call timing_view,baq_part,$(corner),$(V2_PART))))
$(V2_PART)/views/baq_part_budget.lib: $(V2_PART)/views/baq_part_slow.lib ;

# spares, on the routed 2.0 levels
$(V2_SPARE_PART)/final.def: export START_DB = $(V2_PART)/11_fill.odb
$(eval $(call v2_stage,baq_part,$(V2_SPARE_PART),final.def,spares,$(V2_PART)/11_fill.odb flow/baq_part/spares.tcl flow/baq_part/v2_spares.tcl))
$(V2_SPARE_TOP)/final.def: export START_DB = $(V2_TOP)/11_fill.odb
$(eval $(call v2_stage,baq_top,$(V2_SPARE_TOP),final.def,spares,$(V2_TOP)/11_fill.odb flow/baq_top/spares.tcl flow/baq_top/v2_spares.tcl $(v2_spare_top_BLOCK_VIEWS)))
$(V2_SPARE_PART)/11_fill.odb $(V2_SPARE_PART)/final.v: $(V2_SPARE_PART)/final.def ;
$(V2_SPARE_TOP)/11_fill.odb $(V2_SPARE_TOP)/final.v: $(V2_SPARE_TOP)/final.def ;

$(V2_SPARE_PART)/views/baq_part.lef: $(call stamp,$(V2_SPARE_PART)/$(VIEW_DB) flow/abstract_lef.tcl $(v2_baq_part_SETTINGS))
	@mkdir -p $(@D)
	$(call layout,baq_part,abstract_lef,$(V2_SPARE_PART))

$(foreach corner,$(CORNERS),$(eval $(call timing_view,baq_part,$(corner),$(V2_SPARE_PART))))
$(V2_SPARE_PART)/views/baq_part_budget.lib: $(V2_SPARE_PART)/views/baq_part_slow.lib ;

# GDS of each 2.0 level: $(1) folder, $(2) level, $(3) block GDS, $(4) block LEFs
define v2_gds
$(1)/final.gds: $$(call stamp,$(1)/final.def flow/merge_gds.py $(3) $(4))
	@echo "$(1): gds"
	@DESIGN=$(2) BUILD_DIR=$(1) MACRO_GDS="$$(foreach m,$$($(2)_MACROS),$$(SRAM_VIEWS)/gds/$$(m).gds) $(3)" \
	  MACRO_LEFS="$$(foreach m,$$($(2)_MACROS),$$(SRAM_VIEWS)/lef/$$(m).lef) $(4)" \
	  klayout -zz -r flow/merge_gds.py > $(1)/merge_gds.log 2>&1 \
	  || { tail -n 30 $(1)/merge_gds.log; exit 1; }
endef
$(eval $(call v2_gds,$(V2_PART),baq_part,,))
$(eval $(call v2_gds,$(V2_TOP),baq_top,$(V2_PART)/final.gds,$(V2_PART)/views/baq_part.lef))
$(eval $(call v2_gds,$(V2_SPARE_PART),baq_part,,))
$(eval $(call v2_gds,$(V2_SPARE_TOP),baq_top,$(V2_SPARE_PART)/final.gds,$(V2_SPARE_PART)/views/baq_part.lef))

# pictures: the whole level, and the spares marked on the GDS
$(V2)/%/final.png: $(call stamp,$(V2)/%/final.def flow/picture.tcl)
	@echo "$(V2)/$*: picture of final"
	@STAGE=final DESIGN=$(notdir $*) BUILD_DIR=$(V2)/$* QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(V2)/$*/picture_final.log 2>&1 \
	  || { tail -n 30 $(V2)/$*/picture_final.log; exit 1; }

$(V2)/spares/%/spares.png: $(call stamp,$(V2)/spares/%/final.gds flow/patch_picture.py)
	@echo "$(V2)/spares/$*: picture of the spares"
	@DESIGN=$* BUILD_DIR=$(V2)/spares/$* PATCH_PREFIX=spare_ PICTURE=spares.png MARK_GROW=8 klayout -zz -r flow/patch_picture.py > $(V2)/spares/$*/spares_picture.log 2>&1 \
	  || { tail -n 30 $(V2)/spares/$*/spares_picture.log; exit 1; }

v2-part: $(V2_PART)/final.gds $(V2_PART)/views/baq_part.lef $(foreach corner,$(CORNERS),$(V2_PART)/views/baq_part_$(corner).lib)
v2-top: $(V2_TOP)/final.gds $(V20_TOP)/final.def
v2-sources: $(V2)/src/patched
v2-spares: $(V2_SPARE_PART)/final.gds $(V2_SPARE_PART)/views/baq_part.lef $(foreach corner,$(CORNERS),$(V2_SPARE_PART)/views/baq_part_$(corner).lib) \
  $(V2_SPARE_TOP)/final.gds
v2-pictures: $(V2_SPARE_PART)/final.png $(V2_SPARE_TOP)/final.png $(V2_SPARE_PART)/spares.png $(V2_SPARE_TOP)/spares.png
v2: v2-part v2-top v2-spares v2-pictures

.PHONY: v2-part v2-top v2-sources v2-spares v2-pictures v2

# Release 3.0: the partition's register power lowered at the RTL
# (implementation manual, Register power of release 3.0). Its RTL is 2.0's
# with one more patch, applied to a copy as 1.1's is. The partition is
# synthesized and laid out anew with 2.0's settings and its own; the top
# keeps 2.0's routed layout with the 3.0 partition's views. The spare stage
# then runs on both.
V3 = build/v3
V3_BENCH_PATCHES = eco/bench.patch eco/bench_v3.patch eco/bench_v3_2.patch
V3_PATCHES = eco/rtl.patch eco/power.patch $(V3_BENCH_PATCHES)
V3_PART = $(V3)/baq_part
V3_SPARE_PART = $(V3)/spares/baq_part
V3_SPARE_TOP = $(V3)/spares/baq_top
v3_baq_part_SETTINGS = $(baq_part_SETTINGS) flow/baq_part/v2.tcl flow/baq_part/v3.tcl $(LAYOUT_HOOKS)
v3_baq_top_SETTINGS = $(baq_top_SETTINGS) flow/baq_top/v2.tcl flow/baq_top/v3.tcl $(LAYOUT_HOOKS)
baq_part_v3_RTL = $(addprefix $(V3)/src/,$(baq_part_RTL))
V3_CTS_SCRIPTS = $(wildcard flow/clock_gate_place.tcl flow/clock_gate_leaves.tcl)
v3_part_BLOCK_VIEWS = $(V3_SPARE_PART)/views/baq_part.lef $(V3_SPARE_PART)/views/baq_part_budget.lib

$(V3)/src/patched: $(call stamp,$(V3_PATCHES) $(ECO_SOURCES))
	@echo "v3: patched sources"
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r rtl tb $(@D)/
	@for patch in $(V3_PATCHES); do patch -s -p1 -d $(@D) < $$patch || exit 1; done
	@touch $@

$(addprefix $(V3)/src/,$(sort $(baq_part_RTL) $(baq_top_RTL)) tb/baq_model.sv tb/baq_tb.sv): $(V3)/src/patched ;

$(V3_PART)/synth.v: $(call stamp,tools/synth.tcl constraints/baq_part.sdc $(baq_part_v3_RTL))
	@mkdir -p $(@D)
	@echo "$(V3_PART): synthesis"
	@DESIGN=baq_part OUT_DIR=$(@D) SDC=constraints/baq_part.sdc RTL_FILES="$(baq_part_v3_RTL)" \
	  MACRO_LIBS="$(foreach m,$(baq_part_MACROS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)" \
	  MACRO_LEFS="$(foreach m,$(baq_part_MACROS),$(SRAM_VIEWS)/lef/$(m).lef)" \
	  $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }

# a stage of 3.0: $(1) level, $(2) folder, $(3) database made, $(4) script,
# $(5) inputs
define v3_stage
$(2)/$(3): $$(call stamp,$(5) flow/$(4).tcl $$(v3_$(1)_SETTINGS))
	@mkdir -p $$(@D)
	@echo "$(2): $(4)"
	@VARIANT=v3 DESIGN=$(1) BUILD_DIR=$(2) $$(LAYOUT) flow/$(4).tcl > $(2)/$(4).log 2>&1 \
	  || { tail -n 30 $(2)/$(4).log; exit 1; }
endef

$(eval $(call v3_stage,baq_part,$(V3_PART),1_floorplan.odb,floorplan,$(V3_PART)/synth.v flow/tracks.tcl flow/pins.tcl flow/baq_part/floorplan.tcl))
$(eval $(call v3_stage,baq_part,$(V3_PART),2_scan_swap.odb,scan_swap,$(V3_PART)/1_floorplan.odb))
$(eval $(call v3_stage,baq_part,$(V3_PART),3_pdn.odb,pdn,$(V3_PART)/2_scan_swap.odb flow/baq_part/pdn.tcl))
$(eval $(call v3_stage,baq_part,$(V3_PART),4_global_place.odb,place,$(V3_PART)/3_pdn.odb))
$(eval $(call v3_stage,baq_part,$(V3_PART),5_scan_stitch.odb,scan_stitch,$(V3_PART)/4_global_place.odb))
$(eval $(call v3_stage,baq_part,$(V3_PART),6_place.odb,legalize,$(V3_PART)/5_scan_stitch.odb))
$(eval $(call v3_stage,baq_part,$(V3_PART),7_cts.odb,cts,$(V3_PART)/6_place.odb $(V3_CTS_SCRIPTS)))
$(eval $(call v3_stage,baq_part,$(V3_PART),8_cts_repair.odb,cts_repair,$(V3_PART)/7_cts.odb))
$(eval $(call v3_stage,baq_part,$(V3_PART),9_global_route.odb,global_route,$(V3_PART)/8_cts_repair.odb flow/block_antennas.tcl))
$(eval $(call v3_stage,baq_part,$(V3_PART),10_route.odb,detailed_route,$(V3_PART)/9_global_route.odb))
$(eval $(call v3_stage,baq_part,$(V3_PART),final.def,fill,$(V3_PART)/10_route.odb))

$(V3_PART)/11_fill.odb $(V3_PART)/final.v: $(V3_PART)/final.def ;
$(V3_PART)/place.def: $(V3_PART)/6_place.odb ;

$(V3_PART)/views/baq_part.lef: $(call stamp,$(V3_PART)/$(VIEW_DB) flow/abstract_lef.tcl $(v3_baq_part_SETTINGS))
	@mkdir -p $(@D)
	$(call layout,baq_part,abstract_lef,$(V3_PART))

$(foreach corner,$(CORNERS),$(eval $(call timing_view,baq_part,$(corner),$(V3_PART))))
$(V3_PART)/views/baq_part_budget.lib: $(V3_PART)/views/baq_part_slow.lib ;

# spares, on the routed 3.0 partition and on 2.0's routed top
$(V3_SPARE_PART)/final.def: export START_DB = $(V3_PART)/11_fill.odb
$(eval $(call v3_stage,baq_part,$(V3_SPARE_PART),final.def,spares,$(V3_PART)/11_fill.odb flow/baq_part/spares.tcl flow/baq_part/v3_spares.tcl))
$(V3_SPARE_TOP)/final.def: export START_DB = $(V20_TOP)/11_fill.odb
$(eval $(call v3_stage,baq_top,$(V3_SPARE_TOP),final.def,spares,$(V20_TOP)/11_fill.odb flow/baq_top/spares.tcl flow/baq_top/v3_spares.tcl $(v3_part_BLOCK_VIEWS)))
$(V3_SPARE_PART)/11_fill.odb $(V3_SPARE_PART)/final.v: $(V3_SPARE_PART)/final.def ;
$(V3_SPARE_TOP)/11_fill.odb $(V3_SPARE_TOP)/final.v: $(V3_SPARE_TOP)/final.def ;

$(V3_SPARE_PART)/views/baq_part.lef: $(call stamp,$(V3_SPARE_PART)/$(VIEW_DB) flow/abstract_lef.tcl $(v3_baq_part_SETTINGS))
	@mkdir -p $(@D)
	$(call layout,baq_part,abstract_lef,$(V3_SPARE_PART))

$(foreach corner,$(CORNERS),$(eval $(call timing_view,baq_part,$(corner),$(V3_SPARE_PART))))
$(V3_SPARE_PART)/views/baq_part_budget.lib: $(V3_SPARE_PART)/views/baq_part_slow.lib ;

$(eval $(call v2_gds,$(V3_PART),baq_part,,))
$(eval $(call v2_gds,$(V3_SPARE_PART),baq_part,,))
$(eval $(call v2_gds,$(V3_SPARE_TOP),baq_top,$(V3_SPARE_PART)/final.gds,$(V3_SPARE_PART)/views/baq_part.lef))

$(V3)/%/final.png: $(call stamp,$(V3)/%/final.def flow/picture.tcl)
	@echo "$(V3)/$*: picture of final"
	@STAGE=final DESIGN=$(notdir $*) BUILD_DIR=$(V3)/$* QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(V3)/$*/picture_final.log 2>&1 \
	  || { tail -n 30 $(V3)/$*/picture_final.log; exit 1; }

$(V3)/spares/%/spares.png: $(call stamp,$(V3)/spares/%/final.gds flow/patch_picture.py)
	@echo "$(V3)/spares/$*: picture of the spares"
	@DESIGN=$* BUILD_DIR=$(V3)/spares/$* PATCH_PREFIX=spare_ PICTURE=spares.png MARK_GROW=8 klayout -zz -r flow/patch_picture.py > $(V3)/spares/$*/spares_picture.log 2>&1 \
	  || { tail -n 30 $(V3)/spares/$*/spares_picture.log; exit 1; }

# Equivalence of the 3.0 partition's synthesized netlist with 2.0's RTL,
# register by register, with each clock gate read as its registers' enable.
# It proves the netlist that is there and never synthesizes, so that a
# damaged copy is judged as it stands.
equivalence-v3:
	@$(call require_files,$(V3_PART)/synth.v,equivalence-v3)
	@echo "v3: equivalence with 2.0"
	$(call prove_release,$(V3)/equivalence,$(V3_PART)/synth.v,baq_part,$(baq_part_RTL),$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(baq_part_MACROS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib))

# The benches of 3.1 and 3.2 add checks to the released bench, which 3.0
# keeps in function. They must pass on 2.0's RTL too, so they are run there
# by sign-off's design and bench checks, from a copy of the 2.0 top's
# configuration.
V3_ON_V2 = $(V3)/bench_on_v2

$(V3_ON_V2)/src/patched: $(call stamp,eco/rtl.patch $(V3_BENCH_PATCHES) $(ECO_SOURCES))
	@echo "v3: extended bench on 2.0's RTL"
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r rtl tb $(@D)/
	@for patch in eco/rtl.patch $(V3_BENCH_PATCHES); do patch -s -p1 -d $(@D) < $$patch || exit 1; done
	@touch $@

bench-v3-on-v2: $(V3_ON_V2)/src/patched
	@sed 's#build/eco1/src/#$(V3_ON_V2)/src/#g' designs/baq_top_eco1.json > $(V3_ON_V2)/baq_top.json
	@sed 's#^design = .*#design = "$(V3_ON_V2)/baq_top.json"#' signoff/baq_top_v2.toml > $(V3_ON_V2)/baq_top_v2.toml
	@grep -q '$(V3_ON_V2)/src/tb/baq_tb.sv' $(V3_ON_V2)/baq_top.json || { echo "bench-v3-on-v2: bench not redirected"; exit 1; }
	signoff run $(V3_ON_V2)/baq_top_v2.toml --only design,bench --out build/signoff/bench-v3-on-v2

v3-sources: $(V3)/src/patched
v3-synth: $(V3_PART)/synth.v
v3-part: $(V3_PART)/final.gds $(V3_PART)/views/baq_part.lef $(foreach corner,$(CORNERS),$(V3_PART)/views/baq_part_$(corner).lib)
v3-spares: $(V3_SPARE_PART)/final.gds $(V3_SPARE_PART)/views/baq_part.lef $(foreach corner,$(CORNERS),$(V3_SPARE_PART)/views/baq_part_$(corner).lib) \
  $(V3_SPARE_TOP)/final.gds
v3-pictures: $(V3_SPARE_PART)/final.png $(V3_SPARE_TOP)/final.png $(V3_SPARE_PART)/spares.png $(V3_SPARE_TOP)/spares.png
v3: v3-part v3-spares v3-pictures

.PHONY: bench-v3-on-v2 equivalence-v3 v3-sources v3-synth v3-part v3-spares v3-pictures v3

# Register activity of partition 0 in the sustained workload and the
# register power tables of the run records (implementation manual, Register
# power of release 3.0): $(1) release, $(2) synthesized partition, $(3)
# patched sources, $(4) sign-off run of the partition
ACTIVITY = build/activity
define register_activity
$(ACTIVITY)/$(1)/counts.tsv: $$(call stamp,scripts/register_activity.py $(2)) $(3)/patched
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@echo "$(1): register activity"
	@python3 scripts/register_activity.py monitor --netlist $(2) --scope baq_tb.dut.u_part0 --bind baq_tb \
	  --rtl $(addprefix $(3)/,$(baq_part_RTL)) \
	  --counts $$(@D)/counts.tsv.new --out $$(@D)/monitor.sv
	@printf '%s\n' $(addprefix $(3)/,$(baq_part_RTL) $(baq_top_RTL)) $$(call memory_models,$$(baq_part_MACROS) $$(baq_top_MACROS)) \
	  tests/models/sg13g2_slgcp_1.v $(3)/tb/baq_model.sv $(3)/tb/baq_tb.sv $$(@D)/monitor.sv > $$(@D)/files.f
	@timeout $$(CHECK_TIME_LIMIT) $$(call simulate,$$(@D)/files.f,baq_tb) +test=workload > $$(@D)/workload.log 2>&1 \
	  || { tail -n 20 $$(@D)/workload.log; exit 1; }
	@grep -q '^BENCH PASS' $$(@D)/workload.log || { tail -n 20 $$(@D)/workload.log; exit 1; }
	@mv $$(@D)/counts.tsv.new $$@
endef

$(eval $(call register_activity,2.0,build/baq_part/synth.v,$(ECO)/src,build/signoff/baq_part_v2))
$(eval $(call register_activity,3.0,$(V3_PART)/synth.v,$(V3)/src,build/signoff/baq_part_v3))

REGISTER_POWER_RELEASES ?= 2.0 3.0
register_power_netlist_2.0 = build/baq_part/synth.v
register_power_netlist_3.0 = $(V3_PART)/synth.v
register_power_run_2.0 = $(SIGNOFF_RUN_part_v2)
register_power_run_3.0 = $(SIGNOFF_RUN_part_v3)

register-power: $(foreach release,$(REGISTER_POWER_RELEASES),$(ACTIVITY)/$(release)/counts.tsv)
	@$(call require_files,$(foreach release,$(REGISTER_POWER_RELEASES),$(register_power_run_$(release))/power/instances.tsv),register-power)
	@python3 scripts/register_activity.py table $(foreach release,$(REGISTER_POWER_RELEASES),--label "Release $(release)" \
	  --netlist $(register_power_netlist_$(release)) --counts $(ACTIVITY)/$(release)/counts.tsv \
	  --instances $(register_power_run_$(release))/power/instances.tsv) --out runs/register_power.rst

.PHONY: register-power

check-floorplan: check-floorplan-baq_part
place-part: legalize-baq_part
synth-top: synth-baq_top

.PHONY: all check-floorplan place-part synth-top

probe:
	@bash tests/probe/run.sh

ci:
	@bash scripts/ci.sh

.PHONY: probe ci

include tests/checks.mk
include tests/edges/edges.mk
include flow/clock.mk
include tests/mutants/mutants.mk

# Antennas of nets that cross a partition's edge, which the partition's
# abstract hides from sign-off, by a stricter copy of the kit's deck on the
# top's GDS. The copy is derived at run time.
# The deck can go on for a while after the time limit's first signal, so a
# kill follows a minute later. It reads a relative report path from the
# layout's folder, so paths are absolute. It ends with status 0 even where it
# could not write the report, which the judge then fails.
ANTENNA_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_GDS ?= build/baq_top/final.gds
ANTENNA_TOP ?= baq_top
ANTENNA_OUT ?= $(CHECKS)/antenna
ANTENNA_THREADS ?= 4
ANTENNA_TIME_LIMIT ?= 5400

antenna-boundary:
	@rm -rf $(ANTENNA_OUT)
	@mkdir -p $(ANTENNA_OUT)
	@$(call require_files,$(ANTENNA_GDS) $(ANTENNA_DECK),antenna-boundary)
	@python3 tests/antenna/strict_deck.py $(ANTENNA_DECK) $(ANTENNA_OUT)/strict.drc
	@echo "antenna-boundary: $(ANTENNA_GDS), $(ANTENNA_THREADS) threads, at most $(ANTENNA_TIME_LIMIT) s"
	@start=$$(date +%s); \
	  timeout --kill-after=60 $(ANTENNA_TIME_LIMIT) klayout -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) \
	    -rd topcell=$(ANTENNA_TOP) -rd report=$(abspath $(ANTENNA_OUT))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) \
	    > $(ANTENNA_OUT)/deck.log 2>&1 \
	    || { status=$$?; tail -n 20 $(ANTENNA_OUT)/deck.log; echo "antenna-boundary: deck stopped with status $$status"; exit 1; }; \
	  echo "antenna-boundary: deck took $$(( $$(date +%s) - start )) s"
	@python3 tests/antenna/judge.py $(ANTENNA_OUT)/antenna.lyrdb > $(ANTENNA_OUT)/summary.txt; \
	  status=$$?; cat $(ANTENNA_OUT)/summary.txt; exit $$status

.PHONY: antenna-boundary

# every level to GDS, then sign-off and the project's own checks
layouts: gds-baq_part abstract-baq_part gds-baq_top picture-baq_part picture-baq_top

signoff: layouts eco1 spares v2 v3
	@bash scripts/signoff.sh

# clock arrival at each corner, from a sign-off run of either level
CLOCK_RUN ?= build/signoff/baq_top
CLOCK_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CLOCK_LOGS = build/clock/$(notdir $(patsubst %/,%,$(CLOCK_RUN)))

clock-report:
	@mkdir -p $(CLOCK_LOGS)
	@for corner in $(CLOCK_CORNERS); do \
	  SIGNOFF_RUN=$(CLOCK_RUN) SIGNOFF_CORNER=$$corner $(LAYOUT) scripts/clock_report.tcl > $(CLOCK_LOGS)/$$corner.log 2>&1 \
	    || { tail -n 20 $(CLOCK_LOGS)/$$corner.log; exit 1; }; \
	  grep -E '^(run|corner|arrival|tree|clock|skew)' $(CLOCK_LOGS)/$$corner.log; \
	done
	@grep -E '^power' $(CLOCK_LOGS)/$(lastword $(CLOCK_CORNERS)).log

# tree of a stage's database at one corner, for judging a clock plan before
# routing: TREE_DIR the level's folder, STAGE such as 7_cts, CORNER, and
# TREE_VARIANT=v2 for 2.0's settings
TREE_DIR ?= build/v2/baq_part
STAGE ?= 7_cts
TREE_CORNER ?= slow

clock-tree:
	@VARIANT=$(TREE_VARIANT) DESIGN=$(notdir $(TREE_DIR)) BUILD_DIR=$(TREE_DIR) STAGE=$(STAGE) CORNER=$(TREE_CORNER) \
	  $(LAYOUT) flow/clock_tree.tcl > $(TREE_DIR)/clock_tree_$(STAGE)_$(TREE_CORNER).log 2>&1 \
	  || { tail -n 20 $(TREE_DIR)/clock_tree_$(STAGE)_$(TREE_CORNER).log; exit 1; }
	@grep -vE '^(\[|read |generated)' $(TREE_DIR)/clock_tree_$(STAGE)_$(TREE_CORNER).log

.PHONY: clock-tree

# Hand-off views of a release, from its layouts and full sign-off runs, with
# a manifest. It stops where a sign-off run read another layout. Unless
# HANDOFF_RELEASE names another, it writes 2.1, the release signed off with
# the waveform table's mend; 3.5, 3.4, 3.3, 3.2, 3.1 and 3.0 (the spared 3.0
# partition and top) are not signed off, and 1.2 is. Neither 1.2 nor 3.x has
# the mend. 2.0's spared top is no longer built, so its set is not offered.
# The set goes to HANDOFF_DIR.
HANDOFF_RELEASE ?= 2.1
HANDOFF_DIR ?= build/handoff
handoff_3.5 = $(V3_SPARE_TOP) $(SIGNOFF_RUN_top_v3) baq_part $(V3_SPARE_PART) $(SIGNOFF_RUN_part_v3)
handoff_3.4 = $(V3_SPARE_TOP) $(SIGNOFF_RUN_top_v3) baq_part $(V3_SPARE_PART) $(SIGNOFF_RUN_part_v3)
handoff_3.3 = $(V3_SPARE_TOP) $(SIGNOFF_RUN_top_v3) baq_part $(V3_SPARE_PART) $(SIGNOFF_RUN_part_v3)
handoff_3.2 = $(V3_SPARE_TOP) $(SIGNOFF_RUN_top_v3) baq_part $(V3_SPARE_PART) $(SIGNOFF_RUN_part_v3)
handoff_3.1 = $(V3_SPARE_TOP) $(SIGNOFF_RUN_top_v3) baq_part $(V3_SPARE_PART) $(SIGNOFF_RUN_part_v3)
handoff_3.0 = $(V3_SPARE_TOP) $(SIGNOFF_RUN_top_v3) baq_part $(V3_SPARE_PART) $(SIGNOFF_RUN_part_v3)
handoff_2.1 = $(V2_SPARE_TOP) $(SIGNOFF_RUN_top_v2) baq_part $(V2_SPARE_PART) $(SIGNOFF_RUN_part_v2)
handoff_1.2 = $(SPARE_TOP) $(SIGNOFF_RUN_top_spares) baq_part $(SPARE_PART) $(SIGNOFF_RUN_part_spares)

handoff: layouts eco1 spares v2 v3 sdc-$(HANDOFF_RELEASE)
	@python3 scripts/handoff.py $(HANDOFF_DIR) $(HANDOFF_RELEASE) baq_top $(handoff_$(HANDOFF_RELEASE)) "$(baq_part_MACROS)" \
	  --sdc $(SDC_VIEWS)/$(HANDOFF_RELEASE) --flat $(handoff_flat_$(HANDOFF_RELEASE)) --flat-run "$(call context_run,$(HANDOFF_RELEASE))"

.PHONY: layouts signoff handoff clock-report

include flow/handoff.mk
include tests/sdc_views.mk
