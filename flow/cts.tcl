set timing_corners {slow fast}
set timing_modes {func shift}
source flow/setup.tcl
read_db $build/6_place.odb
source flow/read_timing.tcl

if {[info exists cts_place_gates] && $cts_place_gates} {
  source flow/clock_gate_place.tcl
}

# IHP limits every pin to a fanout of 8, clock pins too, so no leaf cluster
# may hold more sinks than that. A release's settings may give the options
# whole.
if {[info exists cts_options]} {
  source $::env(CTS_HOOK)
  clock_tree_synthesis {*}$cts_options
} else {
  clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
    -distance_between_buffers $cts_buffer_distance -max_skew $cts_max_skew
}
if {[info exists cts_gate_leaves] && $cts_gate_leaves} {
  source flow/clock_gate_leaves.tcl
}
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
record_stage 7_cts
write_db $build/7_cts.odb
