lassign $argv folder
set views [lrange $argv 1 end]
set tolerance 0.001
if {![llength $views]} {
  puts "SDC VIEWS FAIL: no view named"
  exit 1
}

proc read_result {path} {
  if {![file readable $path]} {
    return {}
  }
  set result {ports {} lines {} errors {} warnings {}}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {$line eq ""} {
      continue
    }
    switch -- [lindex $line 0] {
      setup {
        dict set result timing [dict create {*}$line]
      }
      port {
        lassign $line -> name setup hold
        dict set result ports $name [list $setup $hold]
      }
      line {
        dict lappend result lines [lindex $line 1]
      }
      error {
        dict lappend result errors [lindex $line 1]
      }
      warning {
        dict lappend result warnings [lindex $line 1]
      }
      default {
        error "compare: unread line in $path: $line"
      }
    }
  }
  close $handle
  if {![dict exists $result timing]} {
    return {}
  }
  return $result
}

# slack as shown, and the difference of two, where none means no timed path
proc shown {value} {
  expr {$value eq "none" ? "no path" : "$value ns"}
}

proc apart {first second} {
  if {$first eq "none" || $second eq "none"} {
    return [expr {$first eq $second ? 0.0 : "inf"}]
  }
  return [expr {abs($first - $second)}]
}

set faults 0
proc fault {view text} {
  puts "FAIL $view: $text"
  incr ::faults
}

foreach view $views {
  set reference [read_result $folder/$view.reference]
  set written [read_result $folder/$view.view]
  if {![dict size $reference]} {
    fault $view "no result with the constraints ($folder/$view.reference.log)"
    continue
  }
  if {![dict size $written]} {
    fault $view "no result with the view ($folder/$view.view.log)"
    continue
  }
  foreach error [dict get $reference errors] {
    fault $view "error with the constraints: $error"
  }
  foreach line [dict get $written lines] {
    fault $view "Tcl outside SDC, $line"
  }
  foreach error [dict get $written errors] {
    fault $view "error with the view: $error"
  }
  foreach warning [dict get $written warnings] {
    fault $view "warning with the view: $warning"
  }

  set constrained [dict get $reference timing]
  set alone [dict get $written timing]
  foreach check {setup hold} {
    set first [dict get $constrained $check]
    set second [dict get $alone $check]
    if {[apart $first $second] > $tolerance} {
      fault $view "worst $check slack [shown $first] with the constraints, [shown $second] with the view"
    }
  }
  set open_before [dict get $constrained unconstrained]
  set open_after [dict get $alone unconstrained]
  if {$open_before != $open_after} {
    fault $view "unconstrained endpoints $open_before with the constraints, $open_after with the view"
  }

  # slack at every port, the first few differences shown
  set worst 0.0
  set worst_port {}
  set differing 0
  dict for {port slacks} [dict get $reference ports] {
    if {![dict exists $written ports $port]} {
      fault $view "port $port missing with the view"
      continue
    }
    foreach check {setup hold} first $slacks second [dict get $written ports $port] {
      set difference [apart $first $second]
      if {$difference > $worst} {
        set worst $difference
        set worst_port "$port $check"
      }
      if {$difference > $tolerance && [incr differing] <= 4} {
        fault $view "$check slack at $port [shown $first] with the constraints, [shown $second] with the view"
      }
    }
  }
  if {$differing > 4} {
    fault $view "[expr {$differing - 4}] more port slacks differ"
  }
  puts [format "%-20s setup %10s %10s  hold %10s %10s  unconstrained %d %d  ports %d, largest difference %s" \
    $view [dict get $constrained setup] [dict get $alone setup] [dict get $constrained hold] [dict get $alone hold] \
    $open_before $open_after [dict size [dict get $reference ports]] \
    [expr {$worst == 0 ? "0" : [format "%.6f ns (%s)" $worst $worst_port]}]]
}

if {$faults} {
  puts "SDC VIEWS FAIL: $faults faults in [llength $views] views"
  exit 1
}
puts "SDC VIEWS PASS: [llength $views] views"
