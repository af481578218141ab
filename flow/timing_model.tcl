source flow/setup.tcl
read_db $build/6_place.odb

# one corner in this session, and no driving cell in the constraints, so
# that every arc of the view is this corner's alone
set ::env(SDC_NO_DRIVERS) 1
source flow/read_timing.tcl
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib
