# Release 2.0 of the top, over its settings of release 1.0, laid out anew
# from the patched RTL's synthesized netlist with the 2.0 partition's views.
# The plan is in the implementation manual (Clock trees and scan chains of
# release 2.0).

# Clock tree, as the partition's: clusters of 8 sinks at most (the kit's
# fanout limit), no buffer distance, leaves aiming at a slew of 150 ps at
# the slow corner. The partition pins are balanced against the top's
# registers by the insertion delay that the partition's timing views give.
set cts_options {-sink_clustering_size 8}
set cts_leaf_slew 0.15
set cts_max_skew 0.15

# Scan. The top's clk flops are spread over chain 8 and a segment behind
# each of the eight partition chains. With 4,212 such flops and partition
# chains of 2,739 flops, segments of (4,212 - 2,739) / 9 = 164 flops leave
# 2,900 for chain 8, and the longest chain holds 2,903. Each segment is made
# of the flops nearest its partition's scan output. Behind rather than ahead,
# since sign-off compares the partitions' inputs with the RTL's, and a
# segment ahead would drive a partition's scan input from a top flop.
set scan_segment_flops 164
set scan_segments {
  u_part0 {scan_out[0] scan_out[0] clk scan_out[1] scan_out[1] clk}
  u_part1 {scan_out[2] scan_out[0] clk scan_out[3] scan_out[1] clk}
  u_part2 {scan_out[4] scan_out[0] clk scan_out[5] scan_out[1] clk}
  u_part3 {scan_out[6] scan_out[0] clk scan_out[7] scan_out[1] clk}
}
