source flow/setup.tcl
read_db $build/10_route.odb

# Plain fill alone, since the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement

write_db $build/11_fill.odb
write_def $build/final.def
write_verilog $build/final.v
record_stage 11_fill
