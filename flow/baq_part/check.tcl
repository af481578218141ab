# utilization
check [expr {$used >= $utilization - 0.01 && $used <= $utilization + 0.10}] \
  [format "utilization %.1f%% against %.0f%% at the start" [expr {100 * $used}] [expr {100 * $utilization}]]

# outline
set die_width [um [$die dx]]
set die_height [um [$die dy]]
check [expr {abs($die_width / $die_height - $aspect_ratio) <= 0.05}] \
  [format "outline %.2f x %.2f um, %.2f:1 against %.1f:1" $die_width $die_height [expr {$die_width / $die_height}] $aspect_ratio]

# ring column: orientation, order and west edge
set ring_boxes {}
foreach {pattern orientation} $rings {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    check 0 "[llength $found] macros match $pattern"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  check [expr {[$inst getOrient] eq $orientation}] "[plain_name $inst] $orientation, placed [$inst getOrient]"
  check [expr {[um [expr {[$box xMin] - [$core xMin]}]] < $site_width}] "[plain_name $inst] on the core's west edge"
  lappend ring_boxes $box
}
if {[llength $ring_boxes] == 4} {
  lassign $ring_boxes ring0 ring1 ring2 ring3
  set channel_a [um [expr {[$ring0 yMin] - [$ring1 yMax]}]]
  set gap [um [expr {[$ring1 yMin] - [$ring2 yMax]}]]
  set channel_b [um [expr {[$ring2 yMin] - [$ring3 yMax]}]]
  check [expr {$channel_a >= $channel_min && $channel_b >= $channel_min}] \
    [format "pin channels %.2f and %.2f um, at least %.0f" $channel_a $channel_b $channel_min]
  check [expr {abs($gap - $ring_power_gap) < 0.5}] [format "power gap between ring 1 and ring 2 %.2f um" $gap]

  # halos
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach ring $ring_boxes {
      if {[overlaps $box [expr {[$ring xMin] - $macro_halo * $dbu}] [expr {[$ring yMin] - $macro_halo * $dbu}] \
             [expr {[$ring xMax] + $macro_halo * $dbu}] [expr {[$ring yMax] + $macro_halo * $dbu}]]} {
        incr intruders
      }
    }
  }
  check [expr {$intruders == 0}] "$intruders cells inside the $macro_halo um halos"

  # pins: west at the channel mouths, all others east
  set mouths [list $west_pins_a [list [$ring1 yMax] [$ring0 yMin]] $west_pins_b [list [$ring3 yMax] [$ring2 yMin]]]
  set west {}
  foreach {patterns span} $mouths {
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        set bterm [$block findBTerm [get_full_name $port]]
        lappend west [$bterm getName]
        set box [$bterm getBBox]
        lassign $span low high
        if {[$box xMin] != [$die xMin] || [$box yMin] < $low || [$box yMax] > $high} {
          check 0 "[$bterm getName] outside its channel mouth"
        }
      }
    }
  }
  set misplaced 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $west} {
      continue
    }
    if {[[$bterm getBBox] xMax] != [$die xMax]} {
      incr misplaced
    }
  }
  check [expr {$misplaced == 0}] "[llength $west] pins at the west channel mouths, $misplaced other pins off the east edge"
}
