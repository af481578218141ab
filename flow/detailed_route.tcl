set timing_corners {slow fast}
set timing_modes {func shift}
source flow/setup.tcl
read_db $build/9_global_route.odb
set ::clock_tree_built 1
set pad_sram_hold 1
source flow/read_timing.tcl

detailed_route -output_drc $build/route_drc.rpt -verbose 1

# Hold is repaired once more on the extracted wires, since long top nets
# come out faster than their global routes foretold, and the touched nets
# are routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
global_route -start_incremental
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/route_antennas.rpt]

# Extraction drops the router's patches, so the database is written first.
write_db $build/10_route.odb

# timing on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
record_stage 10_route [dict create router_violations $violations antenna_nets $antennas]
