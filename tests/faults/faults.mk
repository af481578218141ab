# Damage to built files, made in the copy of the project that a fault is
# planted in. Every path is relative, so that only the copy's own build is
# changed.
include tools/tools.mk

# scan chains of the final netlists
scan-enable-tied:
	tclsh tests/faults/tie_pin.tcl build/baq_part/final.v u_part_ctrl.evt_miss SCE

scan-data-tied:
	tclsh tests/faults/tie_pin.tcl build/baq_top/final.v 'u_ahb_slave.state[1]' SCD

# a gated register of the 3.0 partition's synthesized netlist, for the
# equivalence with 2.0's RTL
gated-data-tied-v3:
	tclsh tests/faults/tie_pin.tcl build/v3/baq_part/synth.v 'g_ring[0].u_ring_ctrl.u_ring.rdata[5]' D

# parasitics of the partition's layout
capacitance-doubled:
	tclsh tests/faults/scale_spef.tcl build/baq_part/route.spef 2

# placed databases
ring-flipped:
	$(LAYOUT) tests/faults/flip_ring.tcl

partition-moved:
	$(LAYOUT) tests/faults/move_partition.tcl

# spare cells of one type taken out of a spared level's DEF
spare-type-removed:
	python3 tests/spares/damage.py build/spares/baq_part/final.def build/spares/baq_part/final.def sg13g2_mux2_1

spare-type-removed-top:
	python3 tests/spares/damage.py build/spares/baq_top/final.def build/spares/baq_top/final.def sg13g2_mux2_1

spare-type-removed-v2:
	python3 tests/spares/damage.py build/v2/spares/baq_part/final.def build/v2/spares/baq_part/final.def sg13g2_mux2_1

spare-type-removed-v2-top:
	python3 tests/spares/damage.py build/v2/spares/baq_top/final.def build/v2/spares/baq_top/final.def sg13g2_mux2_1

spare-type-removed-v3:
	python3 tests/spares/damage.py build/v3/spares/baq_part/final.def build/v3/spares/baq_part/final.def sg13g2_mux2_1

spare-type-removed-v3-top:
	python3 tests/spares/damage.py build/v3/spares/baq_top/final.def build/v3/spares/baq_top/final.def sg13g2_mux2_1

# Flat timing on the netlist and extraction of each layout, laid out as a
# sign-off run lays out its own. A copy of the project carries only the
# reports of the sign-off runs, and the top's run is still being written
# while its faults are tried. One extraction serves both corners.
FLOW_RUNS = build/checks/flow_runs
FLOW_CORNERS = slow_1p08V_125C fast_1p32V_m40C

flat-timing-flow:
	@for level in baq_part baq_top; do \
	  mkdir -p $(FLOW_RUNS)/$$level/layout $(FLOW_RUNS)/$$level/parasitics; \
	  ln -sfr build/$$level/final.v $(FLOW_RUNS)/$$level/layout/final.v; \
	  for corner in $(FLOW_CORNERS); do \
	    ln -sfr build/$$level/route.spef $(FLOW_RUNS)/$$level/parasitics/$$corner.spef; \
	  done; \
	done
	@$(MAKE) --no-print-directory flat-timing SIGNOFF_RUN_baq_part=$(FLOW_RUNS)/baq_part SIGNOFF_RUN_baq_top=$(FLOW_RUNS)/baq_top

.PHONY: scan-enable-tied scan-data-tied capacitance-doubled ring-flipped partition-moved spare-type-removed spare-type-removed-top spare-type-removed-v2 spare-type-removed-v2-top flat-timing-flow
