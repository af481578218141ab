source flow/setup.tcl
read_db $build/5_scan_stitch.odb
source flow/read_timing.tcl

# the stitched chains pull their flops a little
global_placement -incremental -timing_driven -density $place_density

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# every endpoint timed, scan inputs included
if {![check_setup -verbose -unconstrained_endpoints]} {
  error "placement: unconstrained endpoints"
}

estimate_parasitics -placement
report_wns
report_tns
report_design_area
record_stage 6_place
write_db $build/6_place.odb
write_def $build/place.def
