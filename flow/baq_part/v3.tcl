# Release 3.0 of the partition: 2.0's settings, on the RTL with the power
# patch (implementation manual, Register power of release 3.0). Every stage
# is built anew, since the netlist is new.
source flow/baq_part/v2.tcl

# Clock gates. Each gate is moved to the centre of its registers before the
# tree is built, and after it a gate drives its leaf cells directly where
# its drive meets the leaf slew and the fanout limit (implementation manual,
# Clock tree below the gates).
set cts_place_gates 1
set cts_gate_leaves 1

# Outline. The floorplan keeps 2.0's die, which 1.0's cell area sized, so
# that ports, pins and pin order stay those of 2.0. The gates and
# comparators of 3.0 raise the utilization by about a point.
set die_size {1612.8 1020.6}
