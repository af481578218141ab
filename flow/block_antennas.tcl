set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]

# Places a diode on the pin's net, just outside the pin's block or beside
# its gate, and leaves it to detailed placement to make the spot legal.
proc add_diode {iterm side} {
  global block diode_master diode_width diodes
  set box [$iterm getBBox]
  set owner [[$iterm getInst] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $side {
    west {set x [expr {[$owner xMin] - 2 * $diode_width}]}
    east {set x [expr {[$owner xMax] + $diode_width}]}
    default {set x [expr {([$box xMin] + [$box xMax]) / 2}]}
  }
  set inst [odb::dbInst_create $block $diode_master block_antenna_[incr diodes]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$iterm getNet]
}

set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set center [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    # inputs of the block
    if {[$iterm isInputSignal]} {
      set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
      add_diode $iterm [expr {$pin_x < $center ? "west" : "east"}]
      continue
    }
    # gates that the block drives
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        add_diode $load gate
      }
    }
  }
}
puts "block antennas: $diodes diodes"
global_connect
detailed_placement
check_placement
