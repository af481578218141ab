# Places a group of ports in a row along one edge of the die, centred at
# `center` along that edge, in the order of their names.
proc place_pin_row {patterns edge center pitch {layer ""}} {
  global pin_layer
  if {$layer eq ""} {
    set layer $pin_layer
  }
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set names [lsort -dictionary -unique $names]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set along [expr {$center - $pitch * ([llength $names] - 1) / 2.0}]
  foreach name $names {
    switch $edge {
      west {set location [list [expr {[$die xMin] / double($dbu)}] $along]}
      east {set location [list [expr {[$die xMax] / double($dbu)}] $along]}
      north {set location [list $along [expr {[$die yMax] / double($dbu)}]]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set along [expr {$along + $pitch}]
  }
  return [llength $names]
}
