source flow/setup.tcl
read_db $build/$::env(VIEW_DB)

# one corner in this session, and no driving cell in the constraints, so
# that every arc of the view is this corner's alone
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
source flow/read_timing.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/views/${design}_$corner.spef
read_spef $build/views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib
