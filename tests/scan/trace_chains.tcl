lassign $argv top plusargs_file
set netlists [lrange $argv 2 end]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# cells that pass the chain on
proc is_scan_flop {cell} {string match sg13g2_sdf* $cell}
proc is_plain_flop {cell} {regexp {^sg13g2_(df|dl[hl])} $cell}
proc is_buffer {cell} {regexp {^sg13g2_(buf|dlygate)} $cell}
proc is_inverter {cell} {string match sg13g2_inv_* $cell}

# spare cells, whose inputs are tied and outputs open, stay off the chains
proc is_spare {inst} {string match spare_* $inst}

# Expression at token index i: returns the index after it and its bits,
# most significant first.
proc parse_expr {module i} {
  global tokens range
  set token [lindex $tokens $i]
  if {$token eq "\{"} {
    set bits {}
    incr i
    while {1} {
      lassign [parse_expr $module $i] i part
      lappend bits {*}$part
      set token [lindex $tokens $i]
      incr i
      if {$token eq "\}"} {
        return [list $i $bits]
      }
    }
  }
  if {[regexp {^\d+'[bB]([01xXzZ_]+)$} $token -> value]} {
    return [list [expr {$i + 1}] [lmap bit [split [string map {_ {}} $value] {}] {string cat const $bit}]]
  }
  if {[regexp {^\d+$} $token]} {
    error "unsized constant $token in $module"
  }
  set name [string trimleft $token \\]
  incr i
  if {[lindex $tokens $i] eq "\["} {
    set msb [lindex $tokens [expr {$i + 1}]]
    if {[lindex $tokens [expr {$i + 2}]] eq ":"} {
      set lsb [lindex $tokens [expr {$i + 3}]]
      incr i 5
    } else {
      set lsb $msb
      incr i 3
    }
    return [list $i [bus_bits $name $msb $lsb]]
  }
  if {[info exists range($module,$name)]} {
    return [list $i [bus_bits $name {*}$range($module,$name)]]
  }
  return [list $i [list $name]]
}

proc bus_bits {name msb lsb} {
  set step [expr {$msb >= $lsb ? -1 : 1}]
  set bits {}
  for {set bit $msb} {1} {incr bit $step} {
    lappend bits "$name\[$bit\]"
    if {$bit == $lsb} {
      return $bits
    }
  }
}

# netlists
set modules {}
foreach path $netlists {
  if {![file readable $path]} {
    fail "netlist $path can't be read"
    continue
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  regsub -all {//[^\n]*} $text {} text
  regsub -all {/\*.*?\*/} $text {} text
  set tokens [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S} $text]
  set count [llength $tokens]

  set i 0
  while {$i < $count} {
    if {[lindex $tokens $i] ne "module"} {
      incr i
      continue
    }
    set module [lindex $tokens [expr {$i + 1}]]
    lappend modules $module
    set insts($module) {}
    set ports($module) {}
    set i [expr {[lsearch -start $i -exact $tokens ";"] + 1}]

    while {[set token [lindex $tokens $i]] ne "endmodule"} {
      switch -- $token {
        input - output - inout - wire {
          incr i
          set bounds {}
          if {[lindex $tokens $i] eq "\["} {
            set bounds [list [lindex $tokens [expr {$i + 1}]] [lindex $tokens [expr {$i + 3}]]]
            incr i 5
          }
          while {[set name [lindex $tokens $i]] ne ";"} {
            if {$name ne ","} {
              set name [string trimleft $name \\]
              if {[llength $bounds]} {
                set range($module,$name) $bounds
              }
              if {$token ne "wire"} {
                lappend ports($module) $name $token
              }
            }
            incr i
          }
          incr i
        }
        assign {
          lassign [parse_expr $module [expr {$i + 1}]] i left
          lassign [parse_expr $module [expr {$i + 1}]] i right
          foreach to $left from $right {
            lappend forward($module,$from) [list assign $to]
          }
          incr i
        }
        default {
          set cell $token
          incr i
          if {[lindex $tokens $i] eq "#"} {
            error "parameterized instance in $module"
          }
          set inst [string trimleft [lindex $tokens $i] \\]
          incr i 2
          lappend insts($module) $inst
          set cells($module,$inst) $cell
          set conn($module,$inst) {}
          while {[lindex $tokens $i] eq "."} {
            set pin [lindex $tokens [expr {$i + 1}]]
            incr i 3
            set bits {}
            if {[lindex $tokens $i] ne ")"} {
              lassign [parse_expr $module $i] i bits
            }
            dict set conn($module,$inst) $pin $bits
            incr i
            if {[lindex $tokens $i] eq ","} {
              incr i
            }
          }
          incr i 2
        }
      }
    }
    incr i
  }
}
unset -nocomplain tokens text

if {$top ni $modules} {
  fail "module $top is in no netlist"
}

# chain edges: each net's buffers, inverters, scan inputs and block scan pins
foreach module $modules {
  set scan_flops($module) {}
  set spare_flops($module) {}
  set plain_flops($module) 0
  foreach inst $insts($module) {
    set cell $cells($module,$inst)
    set pins $conn($module,$inst)
    if {$cell in $modules} {
      foreach {pin bits} $pins {
        if {$pin ne "scan_in" && $pin ne "scan_out"} {
          continue
        }
        set index [llength $bits]
        foreach bit $bits {
          incr index -1
          set pin_bit "$pin\[$index\]"
          dict set block_pins($module,$inst) $pin_bit $bit
          if {$pin eq "scan_in"} {
            lappend forward($module,$bit) [list block $inst $pin_bit]
          }
        }
      }
    } elseif {[is_spare $inst]} {
      lappend spare_flops($module) {*}[expr {[is_scan_flop $cell] || [is_plain_flop $cell] ? [list $inst] : {}}]
    } elseif {[is_scan_flop $cell]} {
      lappend scan_flops($module) $inst
      lappend forward($module,[lindex [dict get $pins SCD] 0]) [list flop $inst]
      foreach {pin polarity} {Q 0 Q_N 1} {
        if {[dict exists $pins $pin] && [llength [dict get $pins $pin]]} {
          lappend outputs($module,$inst) [dict get $pins $pin] $polarity
        }
      }
    } elseif {[is_plain_flop $cell]} {
      incr plain_flops($module)
    } elseif {[is_buffer $cell] || [is_inverter $cell]} {
      set output [lindex [dict get $pins [expr {[dict exists $pins X] ? "X" : "Y"}]] 0]
      lappend forward($module,[lindex [dict get $pins A] 0]) [list [expr {[is_buffer $cell] ? "buffer" : "inverter"}] $output]
    }
  }
}

# Steps through buffers and inverters from a net and returns every point
# where the chain goes on: a scan input, a block's scan_in or a scan_out port.
proc next_steps {module net inverted} {
  global forward
  set steps {}
  set todo [list $net $inverted]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo net inverted]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[string match {scan_out\[*\]} $net]} {
      lappend steps [list port $net $inverted]
    }
    if {![info exists forward($module,$net)]} {
      continue
    }
    foreach edge $forward($module,$net) {
      lassign $edge kind target pin
      switch $kind {
        assign - buffer {lappend todo $target $inverted}
        inverter {lappend todo $target [expr {!$inverted}]}
        flop {lappend steps [list flop $target $inverted]}
        block {lappend steps [list block $target $inverted $pin]}
      }
    }
  }
  return $steps
}

# Follows one chain of a module from its scan_in bit and returns the flop
# count, the polarity, the scan_out bit where it ends and the block pins it
# passed through.
proc follow {module scan_in} {
  global cells outputs block_pins chain_cache
  if {[info exists chain_cache($module,$scan_in)]} {
    return $chain_cache($module,$scan_in)
  }
  set length 0
  set own {}
  set passes {}
  set inverted 0
  set net $scan_in
  set where $scan_in
  set end {}
  while {1} {
    set steps [next_steps $module $net $inverted]
    if {[llength $steps] == 0} {
      fail "$module: chain from $scan_in stops after $where"
      break
    }
    if {[llength $steps] > 1} {
      fail "$module: chain from $scan_in branches after $where to [lmap step $steps {lindex $step 1}]"
      break
    }
    lassign [lindex $steps 0] kind target inverted pin
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {$kind eq "flop"} {
      if {[dict exists $own $target]} {
        fail "$module: chain from $scan_in loops at $target"
        break
      }
      dict set own $target 1
      incr length
      set where $target
      set used {}
      if {[info exists outputs($module,$target)]} {
        foreach {bits polarity} $outputs($module,$target) {
          if {[llength [next_steps $module [lindex $bits 0] 0]]} {
            lappend used [lindex $bits 0] $polarity
          }
        }
      }
      if {[llength $used] == 0} {
        fail "$module: chain from $scan_in stops after $target"
        break
      }
      if {[llength $used] > 2} {
        fail "$module: chain from $scan_in leaves $target from both outputs"
        break
      }
      lassign $used net polarity
      set inverted [expr {$inverted ^ $polarity}]
      continue
    }

    # through a block, as its own chain from that scan_in pin
    set child $cells($module,$target)
    lassign [follow $child $pin] child_length child_inverted child_end
    if {$child_end eq ""} {
      fail "$module: chain from $scan_in is lost inside $target"
      break
    }
    incr length $child_length
    set inverted [expr {$inverted ^ $child_inverted}]
    lappend passes $target $pin
    set where "$target/$child_end"
    set net [lindex [dict get $block_pins($module,$target) $child_end] 0]
  }
  set chain_cache($module,$scan_in) [list $length $inverted $end $passes [dict keys $own]]
  return $chain_cache($module,$scan_in)
}

# every chain of the top, and every flop on exactly one chain
set plusargs {}
set covered {}
set block_ports {}
if {[info exists ports($top)]} {
  set bits [expr {[info exists range($top,scan_in)] ? [llength [bus_bits scan_in {*}$range($top,scan_in)]] : 0}]
  if {$bits == 0} {
    fail "$top has no scan_in bus"
  }
  puts [format "%-6s %-8s %-9s %s" chain length inverted route]
  for {set chain 0} {$chain < $bits} {incr chain} {
    lassign [follow $top "scan_in\[$chain\]"] length inverted end passes own
    if {$end ne "scan_out\[$chain\]"} {
      fail "$top: chain $chain ends at [expr {$end eq {} ? {no port} : $end}], not at scan_out\[$chain\]"
    }
    foreach flop $own {
      if {[dict exists $covered $top,$flop]} {
        fail "$top: $flop is on two chains"
      }
      dict set covered $top,$flop 1
    }
    foreach {inst pin} $passes {
      dict lappend block_ports $inst $pin
    }
    puts [format "%-6d %-8d %-9d %s" $chain $length $inverted [expr {[llength $passes] ? [join [lmap {inst pin} $passes {string cat $inst/$pin}] ", "] : "$top only"}]]
    lappend plusargs "+chain${chain}_length=$length" "+chain${chain}_inverted=$inverted"
  }
  lappend plusargs "+chains=$bits"

  # flops that no chain reaches
  set missing [llength [lmap flop $scan_flops($top) {expr {[dict exists $covered $top,$flop] ? [continue] : $flop}}]]
  puts "$top: [llength $scan_flops($top)] scan flops of its own, $missing on no chain, $plain_flops($top) without scan, [llength $spare_flops($top)] spare"
  if {$missing || $plain_flops($top)} {
    fail "$top: $missing scan flops on no chain, $plain_flops($top) flops without scan"
  }
  foreach inst [lsort [array names block_pins $top,*]] {
    set inst [lindex [split $inst ,] 1]
    set child $cells($top,$inst)
    set reached {}
    foreach pin [expr {[dict exists $block_ports $inst] ? [dict get $block_ports $inst] : {}}] {
      foreach flop [lindex [follow $child $pin] 4] {
        dict set reached $flop 1
      }
    }
    set missing [expr {[llength $scan_flops($child)] - [dict size $reached]}]
    puts "$inst ($child): [llength $scan_flops($child)] scan flops, $missing on no chain, $plain_flops($child) without scan, [llength $spare_flops($child)] spare"
    if {$missing || $plain_flops($child)} {
      fail "$inst: $missing scan flops on no chain, $plain_flops($child) flops without scan"
    }
  }
}

set handle [open $plusargs_file w]
puts $handle [join $plusargs \n]
close $handle
if {$failures} {
  puts "TRACE FAIL: $failures"
  exit 1
}
puts "TRACE PASS"
