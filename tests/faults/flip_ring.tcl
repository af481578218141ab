# Places the second ring memory of the partition unmirrored (R0 for MX), on
# the same area, so that only its orientation is wrong.
set placed build/baq_part/6_place.odb
read_db $placed
set block [ord::get_db_block]

set found {}
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq "g_ring\[1\].u_ring_ctrl.u_ring.u_macro"} {
    lappend found $inst
  }
}
if {[llength $found] != 1 || [[lindex $found 0] getOrient] ne "MX"} {
  puts "flip_ring: no ring 1 memory placed MX in $placed"
  exit 1
}
set inst [lindex $found 0]

# a fixed instance must be released before it can be turned
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus $status

# A new file is renamed over the old one, so that a file linked to another
# build is left alone.
write_db $placed.new
file rename -force $placed.new $placed
puts "flip_ring: ring 1 memory placed R0 in $placed"
