source flow/setup.tcl
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/6_place.odb"}]
read_db $placed_db

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc check {ok text} {
  global failures
  if {$ok} {
    puts "ok    $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

# Loads of a net as {load inverted}, followed through the buffers and
# inverters that repair may have put in, and the delay cells of hold repair,
# past antenna diodes, with the widest fanout on the way.
proc follow {net} {
  set found {}
  set widest 0
  set nets [list $net 0]
  while {[llength $nets]} {
    set nets [lassign $nets net inverted]
    set loads 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      incr loads
      switch -glob [[$inst getMaster] getName] {
        sg13g2_buf_* -
        sg13g2_dlygate* {lappend nets [[$inst findITerm X] getNet] $inverted}
        sg13g2_inv_* {lappend nets [[$inst findITerm Y] getNet] [expr {!$inverted}]}
        default {lappend found [list $iterm $inverted]}
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  list $found $widest
}

# cells and rows
set cell_area 0.0
set plain_flops 0
set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[dict exists $scan_twin [$master getName]]} {
    incr plain_flops
  }
  # spare flops stay off the chains, with their scan pins tied
  if {[string match spare_* [$inst getName]]} {
    if {[$master getName] in $scan_cells} {
      lappend spare_flops $inst
    }
  } elseif {[$master getName] in $scan_cells} {
    lappend scan_flops $inst
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set used [expr {$cell_area / $row_area}]

# routing layers, against the locked limits
set limits_file [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : "signoff/$design.limits.toml"}]
set limits [read [open $limits_file]]
regexp {\ntop_layer = "([^"]+)"} $limits -> top_layer
regexp {\ntop_supply_layer = "([^"]+)"} $limits -> top_supply_layer
set tech [[ord::get_db] getTech]
lassign [split $signal_layers -] low_layer high_layer
set high_level [[$tech findLayer $high_layer] getRoutingLevel]
check [expr {$high_layer eq $top_layer}] "signals routed up to $high_layer, limit $top_layer"
check [expr {$supply_pin_layer eq $top_supply_layer}] "supply pins on $supply_pin_layer, limit $top_supply_layer"
foreach bterm [$block getBTerms] {
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {[$bterm getSigType] in {POWER GROUND}} {
    check [expr {$layers eq $supply_pin_layer}] "supply pin [$bterm getName] on $layers"
  } elseif {[llength $layers] != 1 || [[$tech findLayer $layers] getRoutingLevel] > $high_level} {
    check 0 "pin [$bterm getName] on [join $layers]"
  }
}

# scan chains
set on_chains {}
foreach chain $scan_chains {
  lassign $chain scan_in scan_out
  set net [[$block findBTerm $scan_in] getNet]
  set flops {}
  set end ""
  while {$end eq "" && [llength $flops] <= [llength $scan_flops]} {
    set hops {}
    foreach load [lindex [follow $net] 0] {
      lassign $load term inverted
      if {[string match *BTerm* $term]} {
        if {[$term getName] eq $scan_out} {
          lappend hops [list port $scan_out $inverted]
        }
      } elseif {[[$term getMTerm] getName] eq "SCD"} {
        lappend hops [list flop [$term getInst] $inverted]
      }
    }
    if {[llength $hops] != 1 || [lindex $hops 0 2]} {
      set end "a fork, an open end or an inversion after [llength $flops] flops"
    } elseif {[lindex $hops 0 0] eq "port"} {
      set end [lindex $hops 0 1]
    } else {
      set inst [lindex $hops 0 1]
      lappend flops $inst
      set net [[$inst findITerm Q] getNet]
    }
  }
  check [expr {$end eq $scan_out}] "chain $scan_in to $scan_out: [llength $flops] flops, ends at $end"
  if {[llength $flops]} {
    set last [plain_name [lindex $flops end]]
    check [expr {![regexp $sync_first_stage $last]}] "chain $scan_in ends on $last, no synchronizer's first stage"
  }
  lappend on_chains {*}$flops
}

# segments behind the partitions' chains
if {[info exists scan_segments]} {
  foreach {name pins} $scan_segments {
    set partition [$block findInst $name]
    foreach {scan_out local_out clock} $pins {
      set net [[$partition findITerm $local_out] getNet]
      set flops {}
      set end ""
      while {$end eq "" && [llength $flops] <= $scan_segment_flops} {
        set hops {}
        foreach load [lindex [follow $net] 0] {
          lassign $load term inverted
          if {[string match *BTerm* $term]} {
            if {[$term getName] eq $scan_out} {
              lappend hops [list port $scan_out $inverted]
            }
          } elseif {[[$term getMTerm] getName] eq "SCD"} {
            lappend hops [list flop [$term getInst] $inverted]
          }
        }
        if {[llength $hops] != 1 || [lindex $hops 0 2]} {
          set end "a fork, an open end or an inversion after [llength $flops] flops"
        } elseif {[lindex $hops 0 0] eq "port"} {
          set end [lindex $hops 0 1]
        } else {
          set inst [lindex $hops 0 1]
          lappend flops $inst
          set net [[$inst findITerm Q] getNet]
        }
      }
      check [expr {$end eq $scan_out && [llength $flops] == $scan_segment_flops}] \
        "segment $name/$local_out to $scan_out: [llength $flops] of $scan_segment_flops flops, ends at $end"
      lappend on_chains {*}$flops
    }
  }
}
check [expr {$plain_flops == 0}] "$plain_flops flops without scan"
check [expr {[llength [lsort -unique $on_chains]] == [llength $scan_flops] && [llength $on_chains] == [llength $scan_flops]}] \
  "[llength $on_chains] of [llength $scan_flops] scan flops on the chains, each once"

# scan_en tree
lassign [follow [[$block findBTerm scan_en] getNet]] loads widest
set reached 0
foreach load $loads {
  lassign $load term inverted
  if {![string match *BTerm* $term] && [[$term getMTerm] getName] eq "SCE" && !$inverted} {
    incr reached
  }
}
check [expr {$widest <= $scan_fanout}] "scan_en tree: widest fanout $widest, limit $scan_fanout"
check [expr {$reached == [llength $scan_flops]}] "scan_en reaches $reached of [llength $scan_flops] scan flops through buffers"
set spare_on_chains [llength [lmap flop $spare_flops {expr {$flop in $on_chains ? $flop : [continue]}}]]
check [expr {$spare_on_chains == 0}] "[llength $spare_flops] spare flops, $spare_on_chains on the chains"

source flow/$design/check.tcl

puts "check_floorplan: $failures failures on $placed_db"
if {$failures} {
  exit 1
}
