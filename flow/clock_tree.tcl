# Clock tree of a stage's database at one corner, for judging a clock plan
# before routing: per clock, the sinks and their arrival from the port
# (plain, without the constraints' derate), the tree's cells by type and by
# level, the cells that drive a single load, and where along the levels the
# delay is spent. Wires are estimated from placement, or from global routes
# where the stage has them. STAGE names the database (7_cts, 8_cts_repair).
source flow/setup.tcl
read_db $build/$::env(STAGE).odb
set ::clock_tree_built 1
source flow/read_timing.tcl
if {[string match 9_* $::env(STAGE)] || [string match 1?_* $::env(STAGE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc arrival {iterm {edge rise}} {
  set pin [get_pins -quiet [string map {\\ {}} [pin_name $iterm]]]
  if {$pin eq ""} {
    error "clock tree: no timing pin for [pin_name $iterm]"
  }
  return [get_property $pin arrival_max_$edge]
}
# delay of a tree cell on the edge that reaches its output rising
proc cell_delay {inst in out} {
  set inverting [string match *inv* [[$inst getMaster] getName]]
  expr {[arrival $out] - [arrival $in [expr {$inverting ? "fall" : "rise"}]]}
}
proc stats {values} {
  set values [lsort -real $values]
  set n [llength $values]
  list $n [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / $n}] [lindex $values end]
}

puts "clock tree of $design at $::env(STAGE), corner $corner, plain (no derate)"
foreach clock_port [lsort [lmap c [all_clocks] {get_full_name [get_property $c sources]}]] {
  set port [$block findBTerm $clock_port]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    continue
  }
  # walk down from the port: tree cells are buffers, inverters and clock
  # gates; everything else that takes the clock is a sink
  set nets [list [$port getNet] 0]
  set cells {}
  set sinks {}
  while {[llength $nets]} {
    set nets [lassign $nets net level]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq "sg13g2_antennanp"} {
        continue
      }
      set through [expr {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} $master] && [[$iterm getMTerm] getName] in {A CLK}}]
      set out [expr {$through ? [output_of $inst] : ""}]
      if {$out ne ""} {
        set loads [llength [lmap l [[$out getNet] getITerms] {expr {[$l isInputSignal] ? 1 : [continue]}}]]
        lappend cells [list $inst $master [expr {$level + 1}] $loads $iterm $out]
        lappend nets [$out getNet] [expr {$level + 1}]
      } else {
        set kind [expr {[[$inst getMaster] getName] in $blocks ? "partition" : ([[$inst getMaster] isBlock] ? "memory" : "register")}]
        lappend sinks [list $iterm $level $kind]
      }
    }
  }
  if {![llength $cells] && ![llength $sinks]} {
    continue
  }
  puts "clock $clock_port: [llength $cells] tree cells, [llength $sinks] sinks"
  foreach kind {register memory partition} {
    set chosen [lmap s $sinks {expr {[lindex $s 2] eq $kind ? $s : [continue]}}]
    if {![llength $chosen]} {
      continue
    }
    lassign [stats [lmap s $chosen {arrival [lindex $s 0]}]] n low mean high
    set levels [lsort -integer [lmap s $chosen {lindex $s 1}]]
    set slews [lmap s $chosen {get_property [get_pins [string map {\\ {}} [pin_name [lindex $s 0]]]] slew_max_rise}]
    puts [format "  sinks %-8s %5d  arrival %.3f to %.3f ns, mean %.3f, skew %.3f; %d to %d cells deep; slew at most %.0f ps" \
      $kind $n $low $high $mean [expr {$high - $low}] [lindex $levels 0] [lindex $levels end] [expr {1000 * [tcl::mathfunc::max {*}$slews]}]]
  }
  # cells by type and the single-load ones
  set counts [dict create]
  set single 0
  foreach cell $cells {
    dict incr counts [lindex $cell 1]
    if {[lindex $cell 3] == 1} {
      incr single
    }
  }
  puts "  cells [join [lmap {m c} [lsort -stride 2 -index 0 $counts] {list $m $c}] {, }]"
  puts "  single-load cells $single"
  # per level: cells, fanout, cell delay and the wire delay into them
  set by_level [dict create]
  foreach cell $cells {
    dict lappend by_level [lindex $cell 2] $cell
  }
  foreach level [lsort -integer [dict keys $by_level]] {
    set group [dict get $by_level $level]
    set cell_delays {}
    set fanouts {}
    set lone 0
    foreach cell $group {
      lassign $cell inst master lvl loads in out
      lappend cell_delays [cell_delay $inst $in $out]
      lappend fanouts $loads
      if {$loads == 1} {
        incr lone
      }
    }
    lassign [stats $cell_delays] n low mean high
    lassign [stats $fanouts] n flow fmean fhigh
    set types [dict create]
    foreach cell $group {
      dict incr types [regsub {^sg13g2_} [lindex $cell 1] {}]
    }
    puts [format "  level %2d  %4d cells (%s)  fanout mean %.1f, %d single  cell delay %.3f to %.3f ns" \
      $level $n [join [lmap {m c} [lsort -stride 2 -index 0 $types] {string cat $m:$c}] { }] $fmean $lone $low $high]
  }
  # the trunk: cells from the port down to the first that drives more than
  # one load, where they stand and what each adds
  set trunk [lmap cell $cells {expr {[lindex $cell 2] <= 40 ? $cell : [continue]}}]
  set net [$port getNet]
  while 1 {
    set next ""
    foreach cell $cells {
      if {[[lindex $cell 4] getNet] eq $net} {
        set next $cell
        break
      }
    }
    set loads [llength [lmap l [$net getITerms] {expr {[$l isInputSignal] ? 1 : [continue]}}]]
    if {$next eq "" || $loads > 1} {
      break
    }
    lassign $next inst master lvl n in out
    lassign [$inst getLocation] x y
    puts [format "  trunk level %2d %-16s at (%.0f, %.0f) um, arrival %.3f ns, cell %.3f ns" \
      $lvl [regsub {^sg13g2_} $master {}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [arrival $out] [cell_delay $inst $in $out]]
    set net [$out getNet]
  }
  # clock wire on the tree's nets, from placement (half-perimeter)
  set wire 0.0
  foreach net [concat [list [$port getNet]] [lmap cell $cells {[lindex $cell 5] getNet}]] {
    set box [$net getTermBBox]
    set wire [expr {$wire + ([$box dx] + [$box dy]) / double($dbu)}]
  }
  puts [format "  tree nets half-perimeter %.0f um" $wire]
}

# power of the clock network by the timer's own activities (clocks toggle
# every cycle, other nets at its default rate): a comparison between trees,
# not the workload's figure, which sign-off gives
if {$corner eq "typ"} {
  report_power
}
