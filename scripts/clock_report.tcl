# Clock arrival at the top's registers, memories and partition clock pins,
# read from the timing inputs of a sign-off run at one corner: its libraries,
# layout, parasitics and constraints, as its own session lists them.
namespace eval ::so {}
set session $::env(SIGNOFF_RUN)/timing/func/$::env(SIGNOFF_CORNER)/sta.tcl
set handle [open $session]
foreach line [split [read $handle] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|sdc|vars|helper) } $line]} {
    eval $line
  }
}
close $handle

source flow/kit.tcl
source flow/baq_top/settings.tcl
foreach lib $::so::libs {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach block $blocks {
  read_lef build/$block/views/$block.lef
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

# depth of each pin of the clock network below a port, in buffer levels
proc walk {port} {
  global depth buffers single
  set depth [dict create]
  set buffers {}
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
        lappend buffers $master
        lappend ::tree_cells [string map {\\ {}} [$inst getName]]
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

proc summary {label pins} {
  if {![llength $pins]} {
    error "clock report: no pins for $label"
  }
  set times [lsort -real [lmap {pin level} [concat {*}$pins] {get_property $pin arrival_max_rise}]]
  set levels [lsort -integer [lmap {pin level} [concat {*}$pins] {set level}]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "arrival %-5s %-12s %5d pins  %.3f to %.3f ns, mean %.3f ns, %d to %d buffer levels" \
    $::pass $label [llength $pins] [lindex $times 0] [lindex $times end] $mean [lindex $levels 0] [lindex $levels end]]
}

# The arrivals are given with the constraints' late derate, as the timing
# reports show them, and again without it.
set tree_cells {}
puts "corner $::env(SIGNOFF_CORNER), func, rising edge from the port"
foreach pass {late plain} {
  if {$pass eq "plain"} {
    set_timing_derate -late -cell_delay 1.0
    set_timing_derate -late -net_delay 1.0
    set tree_cells {}
  }
  foreach clock {clk hclk} {
    walk $clock
    set registers {}
    set memories {}
    set partitions {}
    dict for {key level} $depth {
      set pin [get_pins -quiet $key]
      if {$pin eq ""} {
        continue
      }
      set master [[[ord::get_db_block] findInst [file dirname $key]] getMaster]
      if {[$master getName] in $blocks} {
        lappend partitions [list $pin $level]
      } elseif {[$master isBlock]} {
        lappend memories [list $pin $level]
      } elseif {[get_property $pin is_register_clock]} {
        lappend registers [list $pin $level]
      }
    }
    summary "$clock/regs" $registers
    if {[llength $memories]} {
      summary "$clock/srams" $memories
    }
    foreach entry [lsort -dictionary -index 0 [lmap entry $partitions {list [get_full_name [lindex $entry 0]] $entry}]] {
      summary [lindex $entry 0] [list [lindex $entry 1]]
    }
    if {$pass eq "late"} {
      set counts [dict create]
      foreach master $buffers {
        dict incr counts $master
      }
      puts "tree $clock: [llength $buffers] cells, $single of them driving a single load, [join [lmap {master count} [lsort -stride 2 -index 0 $counts] {list $master $count}] {, }]"
    }
  }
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

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $blocks} {
    continue
  }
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
          foreach driver [drivers [$sink findITerm CLK]] {
            if {$driver in $pin_chain} {
              set output [lindex [lmap term [$driver getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
              lappend branches [get_property [get_pins [$driver getName]/[[$output getMTerm] getName]] arrival_max_rise]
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
set handle [open $::env(SIGNOFF_RUN)/power/instances.tsv]
gets $handle header
set power [dict create]
set total 0.0
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage sum
  dict set power $name $sum
  set total [expr {$total + $sum}]
}
close $handle
set tree 0.0
foreach name $tree_cells {
  if {![dict exists $power $name]} {
    error "clock report: no power of $name"
  }
  set tree [expr {$tree + [dict get $power $name]}]
}
puts [format "power of both trees %.2f mW of %.2f mW, %.1f%%, at the power corner of the run" \
  [expr {$tree * 1e3}] [expr {$total * 1e3}] [expr {100 * $tree / $total}]]
