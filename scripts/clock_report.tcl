# Clock arrival at the registers, memories and partition clock pins of
# either level, read from the timing inputs of a sign-off run at one corner:
# its libraries, layout, parasitics and constraints, as its own sessions
# list them.
set run $::env(SIGNOFF_RUN)
set corner $::env(SIGNOFF_CORNER)
set power_table $run/power/instances.tsv
foreach path [list $run/layout/export.tcl $run/timing/func/$corner/sta.tcl $power_table] {
  if {![file readable $path]} {
    error "clock report: $path is missing"
  }
}

# inputs of the run's sessions
namespace eval ::so {}
foreach {session names} [list \
  $run/layout/export.tcl {lefs top} \
  $run/timing/func/$corner/sta.tcl {libs odb spef sdc vars helper}] {
  set handle [open $session]
  foreach line [split [read $handle] \n] {
    if {[regexp {^set ::so::(\w+) } $line -> name] && $name in $names} {
      eval $line
    }
  }
  close $handle
  foreach name $names {
    if {![info exists ::so::$name]} {
      error "clock report: $session sets no ::so::$name"
    }
  }
}

set design $::so::top
if {![file readable flow/$design/settings.tcl]} {
  error "clock report: the run is of $design, which has no flow/$design/settings.tcl"
}
source flow/$design/settings.tcl

foreach lib $::so::libs {
  read_liberty $lib
}
foreach lef $::so::lefs {
  read_lef $lef
}

# the run's database is read through its DEF
read_def [file rootname $::so::odb].def
read_spef $::so::spef
foreach {name value} $::so::vars {
  set ::env($name) $value
}
source $::so::helper
set ::clock_tree_built 1
foreach sdc $::so::sdc {
  read_sdc $sdc
}

set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "clock report: the run's layout is of [$block getName], its session names $design"
}

# depth of each pin of the clock network below a port, in buffer levels
proc walk {port} {
  global depth tree single
  set depth [dict create]
  set tree {}
  set single 0
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet] 0]
  while {[llength $nets]} {
    set nets [lassign $nets net level]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
        lappend tree [string map {\\ {}} [$inst getName]] $master
        set out [expr {[string match *slgcp* $master] ? "GCLK" : ([string match *inv* $master] ? "Y" : "X")}]
        set next [[$inst findITerm $out] getNet]
        if {[llength [lmap load [$next getITerms] {expr {[$load isInputSignal] ? 1 : [continue]}}]] == 1} {
          incr single
        }
        lappend nets $next [expr {$level + 1}]
      } else {
        dict set depth [$inst getName]/[[$iterm getMTerm] getName] $level
      }
    }
  }
}

# prints one line of arrivals and returns them
proc summary {label pins} {
  if {![llength $pins]} {
    error "clock report: no pins for $label"
  }
  set times [lsort -real [lmap {pin level} [concat {*}$pins] {get_property $pin arrival_max_rise}]]
  set levels [lsort -integer [lmap {pin level} [concat {*}$pins] {set level}]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "arrival %-5s %-12s %5d pins  %.3f to %.3f ns, mean %.3f ns, %d to %d buffer levels" \
    $::pass $label [llength $pins] [lindex $times 0] [lindex $times end] $mean [lindex $levels 0] [lindex $levels end]]
  return $times
}

# sinks and tree cells of each clock port of the level
set clocks {}
foreach port {clk hclk} {
  if {[$block findBTerm $port] ne "NULL"} {
    lappend clocks $port
  }
}
if {"clk" ni $clocks} {
  error "clock report: $design has no port clk"
}
foreach clock $clocks {
  walk $clock
  dict set cells $clock $tree
  dict set single_loads $clock $single
  foreach group {registers memories partitions others} {
    set sinks($clock,$group) {}
  }
  dict for {key level} $depth {
    set pin [get_pins -quiet $key]
    if {$pin eq ""} {
      error "clock report: the timer has no pin $key"
    }
    set master [[$block findInst [file dirname $key]] getMaster]
    if {[$master getName] in $blocks} {
      set group partitions
    } elseif {[$master isBlock]} {
      set group memories
    } elseif {[get_property $pin is_register_clock]} {
      set group registers
    } else {
      set group others
    }
    lappend sinks($clock,$group) [list $pin $level]
  }
}

# The arrivals are given with the constraints' late derate, as the timing
# reports show them, and again without it.
puts "run [file tail [file normalize $run]], level $design"
puts "corner $corner, func, rising edge from the port"
foreach pass {late plain} {
  if {$pass eq "plain"} {
    set_timing_derate -late -cell_delay 1.0
    set_timing_derate -late -net_delay 1.0
  }
  foreach clock $clocks {
    set leaves [summary "$clock/regs" $sinks($clock,registers)]
    if {[llength $sinks($clock,memories)]} {
      lappend leaves {*}[summary "$clock/srams" $sinks($clock,memories)]
    }
    foreach entry [lsort -dictionary -index 0 [lmap entry $sinks($clock,partitions) {list [get_full_name [lindex $entry 0]] $entry}]] {
      summary [lindex $entry 0] [list [lindex $entry 1]]
    }
    dict set arrivals $clock [lsort -real $leaves]
    if {$pass eq "late"} {
      set counts [dict create]
      foreach {name master} [dict get $cells $clock] {
        dict incr counts $master
      }
      puts "tree $clock: [dict size [dict get $cells $clock]] cells, [dict get $single_loads $clock] of them driving a single load, [join [lmap {master count} [lsort -stride 2 -index 0 $counts] {list $master $count}] {, }]"
    }
  }
}

# depth, cells and spread of each tree, without derate
foreach clock $clocks {
  set levels [lsort -integer [lmap entry $sinks($clock,registers) {lindex $entry 1}]]
  set types [dict create buf 0 inv 0 slgcp 0]
  foreach {name master} [dict get $cells $clock] {
    regexp {^sg13g2_([a-z]+)_} $master -> type
    dict incr types $type
  }
  puts [format "clock %-5s %5d registers at %d to %d buffer levels, %d buffers, %d inverters, %d clock gates, %d cells driving a single load, %d other pins" \
    $clock [llength $levels] [lindex $levels 0] [lindex $levels end] \
    [dict get $types buf] [dict get $types inv] [dict get $types slgcp] \
    [dict get $single_loads $clock] [llength $sinks($clock,others)]]
  set times [dict get $arrivals $clock]
  puts [format "skew  %-5s %5d register and SRAM pins  %.3f ns, mean %.3f ns, plain" \
    $clock [llength $times] [expr {[lindex $times end] - [lindex $times 0]}] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# Where the clock path of each partition pin parts from those of the top
# registers that take the partition's outputs, without derate.
proc drivers {iterm} {
  set chain {}
  while 1 {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return $chain
    }
    set inst [$driver getInst]
    lappend chain $inst
    set iterm [$inst findITerm [expr {[string match *slgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  }
}

set partitions [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $blocks ? $inst : [continue]}}]
foreach inst $partitions {
  set pin_chain [drivers [$inst findITerm clk]]
  set branches {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        set sink [$load getInst]
        if {![$load isInputSignal]} {
          continue
        }
        if {[regexp {^sg13g2_(buf|dlygate)} [[$sink getMaster] getName]]} {
          lappend nets [[$sink findITerm X] getNet]
        } elseif {[$sink findITerm CLK] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
          set chain [drivers [$sink findITerm CLK]]
          foreach driver $chain {
            if {$driver in $pin_chain} {
              set output [lindex [lmap term [$driver getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
              # the edge there that the port's rising edge makes
              set inverters 0
              foreach above [lrange $chain [lsearch -exact $chain $driver] end] {
                if {[string match *inv* [[$above getMaster] getName]]} {
                  incr inverters
                }
              }
              set edge [expr {$inverters % 2 ? "fall" : "rise"}]
              lappend branches [get_property [get_pins [$driver getName]/[[$output getMTerm] getName]] arrival_max_$edge]
              break
            }
          }
        }
      }
    }
  }
  if {![llength $branches]} {
    error "clock report: no register takes the outputs of [$inst getName]"
  }
  set branches [lsort -real $branches]
  puts [format "branch %-12s %5d registers  %.3f to %.3f ns" [$inst getName] [llength $branches] [lindex $branches 0] [lindex $branches end]]
}

# share of the run's power, which sign-off gives at its own power corner
set handle [open $power_table]
gets $handle header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "clock report: $power_table has the columns $header"
}
set power [dict create]
set total 0.0
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage sum
  dict set power $name $sum
  set total [expr {$total + $sum}]
}
close $handle
set tree_power 0.0
foreach clock $clocks {
  foreach {name master} [dict get $cells $clock] {
    if {![dict exists $power $name]} {
      error "clock report: $power_table has no power of $name"
    }
    set tree_power [expr {$tree_power + [dict get $power $name]}]
  }
}
if {$tree_power <= 0.0 || $total <= 0.0} {
  error "clock report: $power_table gives the trees [expr {$tree_power * 1e3}] mW of [expr {$total * 1e3}] mW"
}
puts [format "power of the clock trees (%s) %.2f mW of %.2f mW, %.1f%%, at the power corner of the run" \
  [join $clocks {, }] [expr {$tree_power * 1e3}] [expr {$total * 1e3}] [expr {100 * $tree_power / $total}]]
