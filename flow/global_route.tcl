set timing_corners {slow fast}
set timing_modes {func shift}
source flow/setup.tcl
read_db $build/8_cts_repair.odb
set ::clock_tree_built 1
set pad_sram_hold 1
source flow/read_timing.tcl

# The abstract of a hardened block has no antenna data, so its pins are
# protected here, before the routes exist.
if {[llength $blocks]} {
  source flow/block_antennas.tcl
}

# capacity kept back on each layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers
global_route -congestion_report_file $build/congestion.rpt -verbose

# repair on the routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# antennas
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_placement
set antennas [check_antennas]

# tracks over the adjusted capacity, summed from the congestion report
set overflow 0
set report [open $build/congestion.rpt]
foreach {match tracks} [regexp -all -inline {congestion:([0-9]+)} [read $report]] {
  incr overflow $tracks
}
close $report

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
record_stage 9_global_route [dict create antenna_nets $antennas overflow_tracks $overflow]
write_db $build/9_global_route.odb
