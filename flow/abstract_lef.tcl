source flow/setup.tcl
read_db $build/6_place.odb
write_abstract_lef $build/views/$design.lef
