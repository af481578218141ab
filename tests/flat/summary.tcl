lassign $argv folder modes corners budget_corner
set failures {}

proc ns {value} {format %.3f $value}

set timing {}
set boundary {}
foreach mode $modes {
  foreach corner $corners {
    set path $folder/$mode-$corner.result
    if {![file readable $path]} {
      lappend failures "$mode $corner: no result"
      continue
    }
    set handle [open $path]
    set found 0
    foreach line [split [read $handle] \n] {
      if {[lindex $line 0] eq "timing"} {
        lappend timing [lrange $line 1 end]
        set found 1
      } elseif {[lindex $line 0] eq "boundary"} {
        lappend boundary [lrange $line 1 end]
      }
    }
    close $handle
    if {!$found} {
      lappend failures "$mode $corner: no result"
    }
  }
}

puts [format "%-6s %-5s %9s %10s %6s %9s %10s %6s %11s" mode corner "setup wns" "setup tns" failing "hold wns" "hold tns" failing unannotated]
foreach row $timing {
  dict with row {
    puts [format "%-6s %-5s %9s %10s %6d %9s %10s %6d %11d" $mode $corner [ns $setup_wns] [ns $setup_tns] $setup_failing \
      [ns $hold_wns] [ns $hold_tns] $hold_failing [expr {$unannotated + $partial}]]
    if {$setup_wns < 0} {
      lappend failures "$mode $corner: setup wns [ns $setup_wns] ns"
    }
    if {$hold_wns < 0} {
      lappend failures "$mode $corner: hold wns [ns $hold_wns] ns"
    }
    if {$unannotated || $partial} {
      lappend failures "$mode $corner: $unannotated nets without parasitics, $partial in part"
    }
  }
}

if {[llength $boundary]} {
  puts ""
  puts [format "%-6s %-5s %-8s %7s %7s %7s %7s %7s %7s" mode corner instance setup hold inside budget outside budget]
  foreach row $boundary {
    dict with row {
      puts [format "%-6s %-5s %-8s %7s %7s %7s %7s %7s %7s" $mode $corner $instance [ns $setup] [ns $hold] \
        [ns $inside] [ns $inside_budget] [ns $outside] [ns $outside_budget]]
      if {$corner ne $budget_corner} {
        continue
      }
      if {$inside > $inside_budget} {
        lappend failures "$mode $corner: $instance takes [ns $inside] ns inside at $inside_pin, budget [ns $inside_budget]"
      }
      if {$outside > $outside_budget} {
        lappend failures "$mode $corner: the top takes [ns $outside] ns at $outside_pin, budget [ns $outside_budget]"
      }
    }
  }
}

puts ""
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "FLAT TIMING FAIL"
  exit 1
}
puts "FLAT TIMING PASS"
