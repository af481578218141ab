# Moves the third partition of the top 10 um south, which widens the
# channel above it past the 30 um limit.
set placed build/baq_top/6_place.odb
read_db $placed
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

set inst [$block findInst u_part2]
if {$inst eq "NULL" || $inst eq ""} {
  puts "move_partition: no u_part2 in $placed"
  exit 1
}
lassign [$inst getLocation] x y

# a fixed instance must be released before it can be moved
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y - 10 * $dbu}]
$inst setPlacementStatus $status

# A new file is renamed over the old one, so that a file linked to another
# build is left alone.
write_db $placed.new
file rename -force $placed.new $placed
puts "move_partition: u_part2 moved from y [expr {$y / double($dbu)}] um to [expr {$y / double($dbu) - 10}] um in $placed"
