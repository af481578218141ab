source flow/setup.tcl
read_db $build/6_place.odb

# The scan outputs carry the stitched chains, which the RTL ties low, so the
# netlist for the equivalence check goes without them.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
file mkdir $build/equivalence/in
write_verilog $build/equivalence/in/net.v
