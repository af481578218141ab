source flow/setup.tcl
read_db $build/3_pdn.odb
source flow/read_timing.tcl

# a buffer at every port that switches
# buffer_ports passes over the test pins, which case analysis holds. The
# repairs in placement then build scan_en's tree below its buffer.
buffer_ports
foreach port {scan_en test_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -net [$net getName] -buffer_cell $scan_buffer -buffer_name ${port}_buffer -net_name ${port}_buffered
}

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_wns
report_tns

write_db $build/4_global_place.odb
