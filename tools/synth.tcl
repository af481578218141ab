# gatesyn script, run as: gatesyn tools/synth.tcl
# inputs come from the environment that tools/tools.mk sets
set design $::env(DESIGN)
set out $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $::env(THREADS)

# libraries, slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# layout estimate from the kit's layers instead of a wire-load model
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# cells that must not appear
# Flops stay plain until the scan swap after the floorplan. Clock gates come
# only from the wrapper, and every gate needs a test enable. Delay cells are
# left to hold repair, and no net is three-state.
set_dont_use {
  sg13g2_sdf*
  sg13g2_lgcp_1
  sg13g2_dl*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_sighold
  sg13g2_antennanp
  sg13g2_decap_*
  sg13g2_fill_*
}

# sources
read_rtl -top $design {*}$::env(RTL_FILES)

# registers as written, for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC)

# clock gates stay, also those that are always enabled
set gates [get_cells -hierarchical -quiet *u_gate]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages
report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
report_design_area > $out/synth_area.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
write_netlist $out/synth.v
