set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc lib_cell {inst} {
  global lib_cells
  set master [[$inst getMaster] getName]
  if {![dict exists $lib_cells $master]} {
    dict set lib_cells $master [lindex [get_lib_cells */$master] 0]
  }
  dict get $lib_cells $master
}
set lib_cells [dict create]

proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [lib_cell $inst]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[register_clock_pins [$output getNet]]
        }
      }
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

# places a cell must keep out of: macros with their halo, hard blockages
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [$block getCoreArea]

proc into_core {x y width height} {
  global core
  list [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
}
proc clear {x y width height} {
  global keepouts
  foreach keepout $keepouts {
    lassign $keepout x_low y_low x_high y_high
    if {$x + $width > $x_low && $x < $x_high && $y + $height > $y_low && $y < $y_high} {
      return 0
    }
  }
  return 1
}

set distances {}
set targets {}
foreach inst [$block getInsts] {
  if {![get_property [lib_cell $inst] is_clock_gate]} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED SUGGESTED UNPLACED}} {
    puts "clock gate $name: kept, [$inst getPlacementStatus]"
    continue
  }
  set pins {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      set pins [register_clock_pins [$output getNet]]
    }
  }
  if {![llength $pins]} {
    puts "clock gate $name: kept, drives no register"
    continue
  }

  # centroid of the register clock pins
  set x_sum 0.0
  set y_sum 0.0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    if {!$found} {
      set box [[$pin getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {round($x_sum / [llength $pins] - $width / 2.0)}]
  set y [expr {round($y_sum / [llength $pins] - $height / 2.0)}]

  # Where the centroid falls into a keep-out, take the nearest spot clear of
  # all of them from the sides of each. Halos of stacked macros overlap, so
  # one side alone can lead into the next keep-out.
  lassign [into_core $x $y $width $height] x y
  set where "the centroid of"
  if {![clear $x $y $width $height]} {
    set where "the nearest clear site to the centroid of"
    set best {}
    foreach keepout $keepouts {
      lassign $keepout x_low y_low x_high y_high
      foreach {x_try y_try} [list [expr {$x_low - $width}] $y $x_high $y $x [expr {$y_low - $height}] $x $y_high] {
        lassign [into_core $x_try $y_try $width $height] x_try y_try
        set cost [expr {abs($x_try - $x) + abs($y_try - $y)}]
        if {[clear $x_try $y_try $width $height] && (![llength $best] || $cost < [lindex $best 0])} {
          set best [list $cost $x_try $y_try]
        }
      }
    }
    if {[llength $best]} {
      lassign $best cost x y
    }
  }

  lassign [$inst getLocation] x_old y_old
  set distance [expr {(abs($x - $x_old) + abs($y - $y_old)) / double($dbu)}]
  $inst setLocation $x $y
  lappend distances $distance
  lappend targets [list $inst $x $y]
  puts [format "clock gate %s: moved %.1f um to %s %d register clock pins" $name $distance $where [llength $pins]]
}
if {![llength $distances]} {
  error "clock gate placement: no clock gate found"
}
puts [format "clock gates: %d moved to their registers, by %.1f um on average and %.1f um at most" \
  [llength $distances] [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]

detailed_placement
check_placement

set offsets [lmap target $targets {
  lassign $target inst x y
  lassign [$inst getLocation] x_legal y_legal
  expr {(abs($x_legal - $x) + abs($y_legal - $y)) / double($dbu)}
}]
puts [format "clock gates: legal sites within %.1f um of their targets" [tcl::mathfunc::max {*}$offsets]]
