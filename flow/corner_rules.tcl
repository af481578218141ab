lassign $argv corner out

# The flow's extraction rules are nominal. The kit carries minimum, nominal
# and maximum rules with the same tables, line for line. Each capacitance
# entry of the flow's rules is scaled by the kit's ratio of corner to
# nominal for that entry, so that the slow corner gets maximum and the fast
# corner minimum capacitance. Resistance stays nominal, as sign-off
# extracts it.
set flow_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set kit_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
set kit_corner [dict get {slow max typ nom fast min} $corner]

proc read_lines {path} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  return $lines
}

set flow [read_lines $flow_rules]
set nominal [read_lines $kit_rules/ihp-sg13g2.nom.magic.rules]
set scaled [read_lines $kit_rules/ihp-sg13g2.$kit_corner.magic.rules]
if {[llength $flow] != [llength $nominal] || [llength $flow] != [llength $scaled]} {
  error "corner rules: the kit's rules and the flow's differ in length"
}

# rows of capacitance tables hold distance, coupling, fringe and resistance;
# those of resistance tables (RESOVER) are left as they are
proc is_row {line} {
  if {[llength $line] != 4} {
    return 0
  }
  foreach value $line {
    if {![string is double -strict $value]} {
      return 0
    }
  }
  return 1
}

set result {}
set sum 0.0
set entries 0
set number 0
set table {}
foreach line $flow base $nominal other $scaled {
  incr number
  if {![is_row $line]} {
    if {[string trim $line] ne [string trim $base]} {
      error "corner rules: line $number differs from the kit's: $line"
    }
    if {[lindex $line 0] eq "Metal"} {
      set table [lindex $line 2]
    }
    lappend result $line
    continue
  }
  lassign $line distance coupling fringe resistance
  if {$table eq "RESOVER" || ($coupling == 0 && $fringe == 0)} {
    lappend result $line
    continue
  }
  if {![is_row $base] || ![is_row $other] || [lindex $base 0] != $distance || [lindex $other 0] != $distance} {
    error "corner rules: line $number has no matching entry in the kit's rules"
  }
  set base_total [expr {[lindex $base 1] + [lindex $base 2]}]
  set other_total [expr {[lindex $other 1] + [lindex $other 2]}]
  set factor [expr {$base_total > 0 ? $other_total / $base_total : 1.0}]
  if {$factor == 1.0} {
    lappend result $line
  } else {
    lappend result [format "%s %.6g %.6g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
  }
  set sum [expr {$sum + $factor}]
  incr entries
}

set handle [open $out.partial w]
puts -nonewline $handle [join $result \n]
close $handle
file rename -force $out.partial $out
puts [format "%s: capacitance x%.4f on average over %d entries, resistance nominal" $corner [expr {$sum / $entries}] $entries]
