# utilization of all top rows, partitions and memories left out
check [expr {$used <= $place_density}] [format "top rows %.1f%% used, placement density %.0f%%" [expr {100 * $used}] [expr {100 * $place_density}]]

# partitions: R0, north to south, plain channels, west strip
set previous ""
foreach name $partitions {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  check [expr {[$inst getOrient] eq "R0"}] "$name R0, placed [$inst getOrient]"
  set strip [um [expr {[$box xMin] - [$core xMin]}]]
  check [expr {abs($strip - $west_strip) <= 2.0}] [format "$name %.2f um from the core's west edge" $strip]
  if {$previous ne ""} {
    set channel [um [expr {[$previous yMin] - [$box yMax]}]]
    check [expr {$channel > 0 && $channel <= $partition_channel}] [format "channel above $name %.2f um, at most %.0f" $channel $partition_channel]
  }
  set previous $box
}
set column_west [[[$block findInst [lindex $partitions 0]] getBBox] xMax]

# memories in the column at mid-height, pins towards the logic
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set sides {}
foreach {pattern orientation} $srams {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp $pattern [plain_name $inst]]} {
      continue
    }
    set box [$inst getBBox]
    check [expr {[$inst getOrient] eq $orientation}] "[plain_name $inst] $orientation with its pins to the west, placed [$inst getOrient]"
    check [expr {[$box xMin] >= $column_west}] "[plain_name $inst] in the column of top logic"
    lappend sides [expr {[$box yMin] >= $middle ? "above" : ([$box yMax] <= $middle ? "below" : "across")}]
  }
}
check [expr {[lsort $sides] eq {above below}}] "memories [join $sides { and }] the middle of the die"

# keep-outs
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock]} {
      continue
    }
    set halo [expr {[string match baq_part [[$other getMaster] getName]] ? $partition_halo : $macro_halo}]
    set macro [$other getBBox]
    if {[overlaps $box [expr {[$macro xMin] - $halo * $dbu}] [expr {[$macro yMin] - $halo * $dbu}] \
           [expr {[$macro xMax] + $halo * $dbu}] [expr {[$macro yMax] + $halo * $dbu}]]} {
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "$intruders cells over partitions, memories or their halos"

# pins
set misplaced {}
foreach name $partitions {
  set index [string range $name end end]
  set inst [$block findInst $name]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match w_* $pin]} {
      continue
    }
    set port [$block findBTerm w${index}[string range $pin 1 end]]
    set port_box [$port getBBox]
    set pin_box [$iterm getBBox]
    if {[$port_box xMin] != [$die xMin] || abs([$port_box yMin] + [$port_box yMax] - [$pin_box yMin] - [$pin_box yMax]) > $dbu} {
      lappend misplaced [$port getName]
    }
  }
  foreach port [get_ports e${index}_*] {
    set port_box [[$block findBTerm [get_full_name $port]] getBBox]
    if {[$port_box xMax] != [$die xMax] || [$port_box yMin] < [$box yMin] || [$port_box yMax] > [$box yMax]} {
      lappend misplaced [get_full_name $port]
    }
  }
}
foreach port [get_ports $middle_pins] {
  if {[[[$block findBTerm [get_full_name $port]] getBBox] xMax] != [$die xMax]} {
    lappend misplaced [get_full_name $port]
  }
}
foreach port [get_ports $north_pins] {
  set port_box [[$block findBTerm [get_full_name $port]] getBBox]
  if {[$port_box yMax] != [$die yMax] || [$port_box xMin] < $column_west} {
    lappend misplaced [get_full_name $port]
  }
}
check [expr {[llength $misplaced] == 0}] "west pins facing their partitions' pins, east and north pins on their edges: [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# chains through the partitions, with the level's own segments behind them
# where the settings give them
set segment_flops [expr {[info exists scan_segments] ? $scan_segment_flops : 0}]
foreach {name pins} $scan_passes {
  set inst [$block findInst $name]
  foreach {scan_in scan_out} $pins {
    set local_in [string map [list [regexp -inline {\d+} $scan_in] [expr {[regexp -inline {\d+} $scan_in] % 2}]] $scan_in]
    set local_out [string map {scan_in scan_out} $local_in]
    set loads [lindex [follow [[$block findBTerm $scan_in] getNet]] 0]
    set into [expr {[llength $loads] == 1 && [lindex $loads 0 0] eq [$inst findITerm $local_in] && ![lindex $loads 0 1]}]
    set net [[$inst findITerm $local_out] getNet]
    set flops 0
    set out_of 0
    while {$flops <= $segment_flops} {
      set loads [lindex [follow $net] 0]
      set ports [lmap load $loads {expr {[string match *BTerm* [lindex $load 0]] ? [[lindex $load 0] getName] : [continue]}}]
      if {$scan_out in $ports} {
        set out_of 1
        break
      }
      set shift_pins [lmap load $loads {
        set term [lindex $load 0]
        expr {[string match *ITerm* $term] && [[$term getMTerm] getName] eq "SCD" && ![lindex $load 1] ? $term : [continue]}
      }]
      if {[llength $shift_pins] != 1} {
        break
      }
      incr flops
      set net [[[[lindex $shift_pins 0] getInst] findITerm Q] getNet]
    }
    check [expr {$into && $out_of && $flops == $segment_flops}] "chain $scan_in through $name/$local_in and $flops of $segment_flops top flops to $scan_out"
  }
}
