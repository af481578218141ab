set block [ord::get_db_block]

proc input_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}
proc load_count {net} {
  expr {[llength [input_loads $net]] + [llength [$net getBTerms]]}
}
proc timing_pin {iterm} {
  set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "clock gate leaves: no timing pin for $name"
  }
  return $pin
}
proc lib_cell {inst} {
  global lib_cells
  set master [[$inst getMaster] getName]
  if {![dict exists $lib_cells $master]} {
    dict set lib_cells $master [lindex [get_lib_cells */$master] 0]
  }
  dict get $lib_cells $master
}
set lib_cells [dict create]
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# register and memory clock pins below a net, through buffers and inverters
proc sinks_below {net} {
  set sinks {}
  foreach iterm [input_loads $net] {
    set cell [lib_cell [$iterm getInst]]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      lappend sinks {*}[sinks_below [[output_iterm [$iterm getInst]] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc worst_slew {iterms} {
  set worst 0.0
  foreach iterm $iterms {
    set pin [timing_pin $iterm]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
proc arrivals {iterms} {
  lsort -real [lmap iterm $iterms {get_property [timing_pin $iterm] arrival_max_rise}]
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

estimate_parasitics -placement
set fanout_limit [sta::max_fanout_check_limit]
if {$fanout_limit eq "" || $fanout_limit <= 0} {
  error "clock gate leaves: the constraints give no fanout limit"
}

# A gate's registers may not widen the spread of register arrivals past the
# skew limit, or past the spread that the tree already has where that is
# wider by the timer's derates.
set register_arrivals [lsort -real [lmap pin [all_registers -clock_pins] {get_property $pin arrival_max_rise}]]
set earliest [lindex $register_arrivals 0]
set latest [lindex $register_arrivals end]
set spread [expr {max($cts_max_skew, $latest - $earliest)}]

# candidates: a gate whose output drives a single buffer
set candidates {}
set decisions [dict create]
set kept [dict create]
foreach inst [$block getInsts] {
  if {![get_property [lib_cell $inst] is_clock_gate]} {
    continue
  }
  set name [$inst getName]
  set gate_net [[output_iterm $inst] getNet]
  if {$gate_net eq "NULL"} {
    dict set decisions $name "kept, output unconnected"
    dict incr kept loads
    continue
  }
  if {[load_count $gate_net] != 1 || [llength [$gate_net getBTerms]]} {
    dict set decisions $name "kept, drives [load_count $gate_net] loads"
    dict incr kept loads
    continue
  }
  set buffer_input [lindex [input_loads $gate_net] 0]
  set buffer [$buffer_input getInst]
  if {[get_property [lib_cell $buffer] is_inverter]} {
    # its loads need the inverted clock
    dict set decisions $name "kept, drives inverter [$buffer getName]"
    dict incr kept inverter
    continue
  }
  if {![get_property [lib_cell $buffer] is_buffer]} {
    dict set decisions $name "kept, drives [[$buffer getMaster] getName] [$buffer getName]"
    dict incr kept loads
    continue
  }
  set buffer_net [[output_iterm $buffer] getNet]
  if {$buffer_net eq "NULL" || [llength [$buffer_net getBTerms]]} {
    dict set decisions $name "kept, [$buffer getName] drives no leaf or a port"
    dict incr kept loads
    continue
  }
  set leaves [input_loads $buffer_net]
  if {[llength $leaves] > $fanout_limit} {
    dict set decisions $name "kept, [llength $leaves] leaves over the fanout limit of $fanout_limit"
    dict incr kept fanout
    continue
  }
  set before [mean [arrivals [sinks_below $gate_net]]]
  lappend candidates [list $inst $gate_net $buffer $buffer_input $buffer_net $leaves $before]
}

# trial: every candidate's leaves onto its gate at once, the buffers left
# unconnected so that they can be put back
foreach candidate $candidates {
  lassign $candidate inst gate_net buffer buffer_input buffer_net leaves
  $buffer_input disconnect
  foreach leaf $leaves {
    $leaf disconnect
    $leaf connect $gate_net
  }
}
estimate_parasitics -placement

set removed 0
foreach candidate $candidates {
  lassign $candidate inst gate_net buffer buffer_input buffer_net leaves before
  set name [$inst getName]
  set slew [worst_slew [concat [list [output_iterm $inst]] $leaves]]
  set after [arrivals [sinks_below $gate_net]]
  set figures [format "%d leaves, slew %.0f ps, registers %+.0f ps" [llength $leaves] [expr {1000 * $slew}] [expr {1000 * ([mean $after] - $before)}]]
  if {$slew > $cts_leaf_slew} {
    set reason slew
  } elseif {[lindex $after 0] < $latest - $spread || [lindex $after end] > $earliest + $spread} {
    set reason skew
  } else {
    set reason ""
  }
  if {$reason ne ""} {
    foreach leaf $leaves {
      $leaf disconnect
      $leaf connect $buffer_net
    }
    $buffer_input connect $gate_net
    dict set decisions $name "kept [[$buffer getMaster] getName] for $reason: $figures"
    dict incr kept $reason
    continue
  }

  # the joined net takes the leaf net's routing rule
  $gate_net setNonDefaultRule [$buffer_net getNonDefaultRule]
  dict set decisions $name "drives its leaves, removed [[$buffer getMaster] getName] [$buffer getName]: $figures"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffer_net
  incr removed
}
estimate_parasitics -placement

foreach name [lsort [dict keys $decisions]] {
  puts "clock gate $name: [dict get $decisions $name]"
}
set summary "clock gates: $removed of [dict size $decisions] drive their leaves directly"
if {[dict size $kept]} {
  set reasons [join [lmap {reason count} $kept {string cat "$count for $reason"}] {, }]
  append summary ", [expr {[dict size $decisions] - $removed}] left as built ($reasons)"
}
puts $summary
