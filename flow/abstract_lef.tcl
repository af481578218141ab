source flow/setup.tcl
read_db $build/$::env(VIEW_DB)

# Every layer that the block uses is blocked over its whole outline, so
# that the level above routes around the block and never into the gaps
# between its wires.
write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
