# The commands of synthesis, layout and the equivalence check. The Makefile
# names only SYNTHESIZE, LAYOUT, LAYOUT_HOOKS and prove.

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit

# options of the tree builder beyond OpenROAD's, for settings that give them
export CTS_HOOK = tools/cts_hook.tcl
LAYOUT_HOOKS = $(CTS_HOOK)

# Equivalence of a level's placed netlist with its RTL: $(1) level, $(2)
# RTL files, $(3) Liberty of the cells and macros. The checker runs in the
# real folder of the build, because it refuses a path through a link, with
# its inputs one folder below. The scan outputs are taken off the reference
# as they are off the netlist, and scan_en is held low. The rule on pulses at
# clears is off, because the kit has no flop with a set, and a register that
# an asynchronous reset sets is held complemented in a flop with a clear,
# which that rule can't pair.
comma = ,
define prove
	@mkdir -p build/$(1)/equivalence/in
	@gatesyn ref --top $(1) $(foreach lib,$(3),--lib $(lib)) --remove-port scan_out \
	  --findings build/$(1)/equivalence/in/ref.found -o build/$(1)/equivalence/in/ref.v $(2) \
	  > build/$(1)/equivalence/ref.log 2>&1 || { tail -n 30 build/$(1)/equivalence/ref.log; exit 1; }
	@rm -rf build/$(1)/equivalence/in/stages
	@cp -r build/$(1)/stages build/$(1)/equivalence/in/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(3),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "control_rule: off" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 1800" \
	  "threads: $(THREADS)" \
	  > build/$(1)/equivalence/job.yaml
	@cd $$(realpath build/$(1)/equivalence) && eqcheck --config job.yaml > check.log 2>&1 \
	  || { tail -n 8 check.log; exit 1; }
	@tail -n 1 build/$(1)/equivalence/check.log
endef


# Equivalence of a release's netlist with an earlier release's RTL, register
# by register, each library clock gate read as its registers' enable: $(1)
# folder, $(2) netlist, $(3) top, $(4) RTL files of the earlier release, $(5)
# Liberty of the cells and macros. No hints, since the synthesis stages
# relate the netlist to its own RTL. The failing pairs go to check.log.
define prove_release
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@gatesyn ref --top $(3) $(foreach lib,$(5),--lib $(lib)) --findings $(1)/in/ref.found -o $(1)/in/ref.v $(4) \
	  > $(1)/ref.log 2>&1 || { tail -n 30 $(1)/ref.log; exit 1; }
	@cp $(2) $(1)/in/net.v
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(3)'" \
	  "verilog_design2_top: '$(3)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(5),'$(lib)'))]" \
	  "registers: paired" \
	  "clock_gates: as_enables" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "control_rule: off" \
	  "clock: ['clk']" \
	  "budget_wall_s: 1800" \
	  "threads: $(THREADS)" \
	  > $(1)/job.yaml
	@cd $$(realpath $(1)) && eqcheck --config job.yaml > check.log 2>&1 \
	  || { tail -n 8 check.log; exit 1; }
	@tail -n 1 $(1)/check.log
endef


# Sequential equivalence of an RTL unit with a mutant of it, for mutants that
# sign-off's own proof leaves undecided: $(1) folder, $(2) top module, $(3)
# the unit's RTL files, $(4) the same with the mutated files in their place,
# $(5) Liberty of the cells and macros, $(6) the unit's inputs held low, $(7)
# clocks, $(8) active-low resets, $(9) modules kept as boxes. The reference is
# the unit's RTL as written; the mutant is synthesized, with its registers
# free, so that a mutant that adds, drops or merges registers is compared by
# its ports alone. The comparison starts from a reset and is unbounded: the
# checker's certificate covers every later cycle, with the resets free. Each
# library clock gate stands for the enable of its flops, so a gate's test
# pin, held low here, is compared as logic. The verdict goes to $(1)/verdict
# as equivalent, different or undecided, and the job and log stay beside it.
define prove_mutant
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@gatesyn ref --top $(2) $(foreach lib,$(5),--lib $(lib)) $(foreach box,$(9),--blackbox $(box)) \
	  --findings $(1)/in/ref.found -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 || { tail -n 30 $(1)/ref.log; exit 1; }
	@gatesyn --top $(2) $(foreach lib,$(5),--lib $(lib)) $(foreach box,$(9),--blackbox $(box)) \
	  --lef $(PLATFORM)/lef/sg13g2_tech.lef --threads $(THREADS) --same-polarity -o $(1)/in/net.v $(4) \
	  > $(1)/synth.log 2>&1 || { tail -n 30 $(1)/synth.log; exit 1; }
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(5),'$(lib)'))]" \
	  "mode: reset" \
	  "reset: {$(subst @, ,$(subst $(eval) ,$(comma)@,$(foreach r,$(8),$(r):@0)))}" \
	  "reset_cycles: 2" \
	  "clock_gates: as_enables" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "control_rule: off" \
	  "clock: [$(subst $(eval) ,$(comma) ,$(foreach c,$(7),'$(c)'))]" \
	  "constants: {$(subst @, ,$(subst $(eval) ,$(comma)@,$(foreach i,$(6),$(i):@0)))}" \
	  "budget_wall_s: 1800" \
	  "threads: $(THREADS)" \
	  > $(1)/job.yaml
	@cd $$(realpath $(1)) && { eqcheck --config job.yaml > check.log 2>&1; status=$$?; \
	  case $$status in 0) echo equivalent;; 1) echo different;; *) echo "undecided (status $$status)";; esac > verdict; }
	@echo "$(1): $$(cat $(1)/verdict)"
	@tail -n 1 $(1)/check.log | cut -c1-400
endef
