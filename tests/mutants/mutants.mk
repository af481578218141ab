# Own proofs of 3.x mutant survivors (Elmira-BAQ releases, Releases 3.3 to
# 3.5). Each compares a unit of 3.x's RTL with a copy that holds one mutant,
# written as a patch in this folder: the unit's outputs after a reset, with
# no bound on the cycles after it, with the inputs of MP_HELD low. The unit
# is the mutant's module, or the smallest unit whose outputs hide it. This
# is not the rule of sign-off's mutants check, which replaces a mutant only
# for no output change from a start of zeros under any inputs, and sets one
# aside only where [[inserted]] holds its test pin's input at 0. A proof
# stands in for that check only for a survivor that counts against it by a
# fault of the check shown in its own files.
# One does: top 27, scan_en stuck at 0 in one gate's test enable
# scan_en | test_mode, which the check's set-aside model keeps with scan_en
# free although [[inserted]] holds scan_en at 0. Its proof holds scan_en
# alone at 0, as [[inserted]] does, with test_mode free, and stands in for
# that set-aside. mutant-proof-top-27-free is the same mutant with neither
# input held, which must be found different, so that the stand-in is seen
# to fail. The other proofs hold scan_en and test_mode (or the test enable
# that they make) low and stand in for no row: their survivors are plain
# misses.
# A proof passes only with the verdict that its target expects: each
# survivor's must be equivalent, and mutant-proof-part-0, a mutant that the
# bench catches, must be found different, so that the proof is seen to fail.

MUTANT_PROOFS = $(V3)/mutant_proofs
MUTANT_CELL_LIB = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mutant_macro_libs = $(foreach m,$(1),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)

MUTANT_PROOF_NAMES = part-25 part-26 top-2 top-6 top-27 top-27-free part-0

# Tried and left undecided: the checker used up its budget with no relation
# between the registers (Elmira-BAQ releases, Release 3.3). Their targets and
# patches stay for another attempt, and make signoff does not run them, so
# these survivors stay plain misses.
MUTANT_PROOFS_UNDECIDED = part-2 part-15 top-22

# per proof: the unit, its files under the patched sources, the inputs held
# low, clocks, resets, boxes, macros and the verdict expected
mutant-proof-part-2: MP_TOP = streamer
mutant-proof-part-2: MP_FILES = rtl/common/baq_clock_gate.sv rtl/part/streamer.sv
mutant-proof-part-15: MP_TOP = baq_part
mutant-proof-part-15: MP_FILES = $(baq_part_RTL)
mutant-proof-part-15: MP_MACROS = $(baq_part_MACROS)
mutant-proof-part-25: MP_TOP = correlator
mutant-proof-part-25: MP_FILES = rtl/common/baq_clock_gate.sv rtl/part/baq_derotator.sv rtl/part/baq_rotation_table.sv rtl/part/correlator.sv
mutant-proof-part-26: MP_TOP = part_ctrl
mutant-proof-part-26: MP_FILES = rtl/common/baq_clock_gate.sv rtl/part/part_ctrl.sv
mutant-proof-part-0: MP_TOP = correlator
mutant-proof-part-0: MP_FILES = rtl/common/baq_clock_gate.sv rtl/part/baq_derotator.sv rtl/part/baq_rotation_table.sv rtl/part/correlator.sv
mutant-proof-part-0: MP_EXPECT = different
mutant-proof-top-2: MP_TOP = event_counters
mutant-proof-top-2: MP_FILES = rtl/common/baq_clock_gate.sv rtl/top/event_counters.sv
mutant-proof-top-2: MP_HELD = test_enable
mutant-proof-top-6: MP_TOP = bin_combiner
mutant-proof-top-6: MP_FILES = rtl/common/baq_clock_gate.sv rtl/part/bin_combiner.sv
mutant-proof-top-22: MP_TOP = baq_top
mutant-proof-top-22: MP_FILES = $(sort $(baq_top_RTL) $(baq_part_RTL))
mutant-proof-top-22: MP_CLOCKS = clk hclk
mutant-proof-top-22: MP_RESETS = rst_n hresetn
mutant-proof-top-22: MP_MACROS = $(baq_top_MACROS) $(baq_part_MACROS)
mutant-proof-top-27: MP_TOP = baq_top
mutant-proof-top-27: MP_FILES = $(baq_top_RTL) rtl/part/baq_part.sv
mutant-proof-top-27: MP_CLOCKS = clk hclk
mutant-proof-top-27: MP_RESETS = rst_n hresetn
mutant-proof-top-27: MP_BOXES = baq_part
mutant-proof-top-27: MP_MACROS = $(baq_top_MACROS)
mutant-proof-top-27: MP_HELD = scan_en
mutant-proof-top-27-free: MP_PATCH = top-27
mutant-proof-top-27-free: MP_TOP = baq_top
mutant-proof-top-27-free: MP_FILES = $(baq_top_RTL) rtl/part/baq_part.sv
mutant-proof-top-27-free: MP_CLOCKS = clk hclk
mutant-proof-top-27-free: MP_RESETS = rst_n hresetn
mutant-proof-top-27-free: MP_BOXES = baq_part
mutant-proof-top-27-free: MP_MACROS = $(baq_top_MACROS)
mutant-proof-top-27-free: MP_HELD =
mutant-proof-top-27-free: MP_EXPECT = different

MP_HELD ?= scan_en test_mode
MP_CLOCKS ?= clk
MP_RESETS ?= rst_n
MP_EXPECT ?= equivalent
MP_PATCH ?= $*

mutant-proof-%: $(V3)/src/patched
	@test -f tests/mutants/$(MP_PATCH).patch || { echo "mutant-proof-$*: FAIL, no tests/mutants/$(MP_PATCH).patch"; exit 1; }
	@rm -rf $(MUTANT_PROOFS)/$*
	@mkdir -p $(MUTANT_PROOFS)/$*/src
	@cp -r $(V3)/src/rtl $(MUTANT_PROOFS)/$*/src/
	@patch -s -p1 -d $(MUTANT_PROOFS)/$*/src < tests/mutants/$(MP_PATCH).patch
	@echo "mutant-proof-$*: $(MP_TOP), $(if $(MP_HELD),holding $(MP_HELD) at 0,holding no input), expecting $(MP_EXPECT)"
	$(call prove_mutant,$(MUTANT_PROOFS)/$*/proof,$(MP_TOP),$(addprefix $(V3)/src/,$(MP_FILES)),$(addprefix $(MUTANT_PROOFS)/$*/src/,$(MP_FILES)),$(MUTANT_CELL_LIB) $(call mutant_macro_libs,$(MP_MACROS)),$(MP_HELD),$(MP_CLOCKS),$(MP_RESETS),$(MP_BOXES))
	@test "$$(cat $(MUTANT_PROOFS)/$*/proof/verdict)" = "$(MP_EXPECT)" \
	  || { echo "mutant-proof-$*: FAIL, expected $(MP_EXPECT)"; exit 1; }

# every proof runs, and the summary counts them
mutant-proofs-v3: $(V3)/src/patched
	@failed=""; for name in $(MUTANT_PROOF_NAMES); do \
	  $(MAKE) --no-print-directory mutant-proof-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant-proofs-v3: FAIL:$$failed"; exit 1; fi; \
	echo "mutant-proofs-v3: PASS, $(words $(MUTANT_PROOF_NAMES)) proofs with their expected verdicts"

.PHONY: mutant-proofs-v3
