# Release 2.0 of the partition, over its settings of release 1.0. The stages
# up to placement are 1.0's; the clock tree and all after it are built anew.
# The plan is in the implementation manual (Clock trees and scan chains of
# release 2.0).

# Clock tree. Clusters of 8 sinks at most, since the kit's Liberty limits
# every pin to a fanout of 8 (default_max_fanout), which sign-off applies to
# clock nets too. No buffer distance is given, so the builder spaces the
# trunk by the cells' drive and the wires' delay instead of 1.0's 100 um
# (which it raised to 151 um, its least). The leaves aim at a slew of
# 150 ps at the slow corner, which lets the builder drive most clusters of
# eight from sg13g2_buf_2 and buf_4 instead of buf_4 and buf_8.
set cts_options {-sink_clustering_size 8}
set cts_leaf_slew 0.15
set cts_max_skew 0.15
