set design $::env(DESIGN)
set mode $::env(SIGNOFF_MODE)
set view $::env(SDC_VIEW)
set constraints constraints/$design.sdc
set_thread_count $::env(THREADS)

# session of one mode and corner, as sign-off times it
foreach lef $::env(SDC_LEFS) {
  read_lef $lef
}
foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)

# constraints text
set handle [open $constraints]
set source_lines [split [read $handle] \n]
close $handle

# The reason of an exception is the comment block nearest above its line,
# past the other commands of its group.
proc reason_above {line} {
  set found {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $::source_lines $index]]
    if {[string match #* $text]} {
      set found [linsert $found 0 [string trim [string range $text 1 end]]]
    } elseif {[llength $found] || $text eq ""} {
      break
    }
  }
  return $found
}

# names of the objects in an argument, which may be a nested list
proc object_names {word} {
  set names {}
  foreach item [split [string map {\{ " " \} " "} $word]] {
    if {$item eq ""} {
      continue
    }
    if {[regexp {_p_(\w+)$} $item -> type]} {
      lappend names $type:[get_full_name $item]
    } else {
      lappend names $item
    }
  }
  return [lsort -unique $names]
}

# An exception as the timer holds it: command, flags, values and the
# objects of each option, so that a written line and a line of the
# constraints compare whatever their order and spelling.
set valued_options {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through -group -name -comment}

proc exception_key {command arguments} {
  set flags {}
  set values {}
  set objects {}
  set repeated 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in $::valued_options} {
      incr index
      if {$word eq "-comment"} {
        continue
      }
      if {[regexp {through$|^-group$} $word]} {
        set word $word[incr repeated]
      }
      dict set objects $word [object_names [lindex $arguments $index]]
    } elseif {[string is double -strict $word]} {
      lappend values [format %.6f $word]
    } elseif {[string match -* $word]} {
      lappend flags $word
    } elseif {[regexp {_p_\w+} $word]} {
      dict set objects {} [object_names $word]
    } else {
      lappend values $word
    }
  }
  set sorted {}
  foreach option [lsort [dict keys $objects]] {
    lappend sorted $option [dict get $objects $option]
  }
  return [list $command [lsort $flags] $values $sorted]
}

# exceptions of the constraints, each with its reason and line
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis set_disable_timing set_clock_groups}
set exceptions {}

proc constraint_line {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file tail [dict get $frame file]] eq [file tail $::constraints]} {
      return [dict get $frame line]
    }
  }
  error "sdc view: an exception outside $::constraints"
}

proc record_exception {command args} {
  set line [constraint_line]
  set reason [reason_above $line]
  if {![llength $reason]} {
    error "sdc view: $::constraints line $line: $command has no comment above it"
  }
  lappend ::exceptions [list [exception_key $command $args] $reason $line]

  # The timer reads the text of the calling frames as lists, so the call
  # must be one.
  set call [linsert $args 0 ::sta::$command]
  uplevel 1 $call
}

foreach command $exception_commands {
  rename ::$command {}
  interp alias {} ::$command {} record_exception $command
}

# Timing views are written with SDC_NO_DRIVERS set. The hand-off view keeps
# the drivers, as sign-off reads them.
unset -nocomplain ::env(SDC_NO_DRIVERS)

# constraints as sign-off reads them, after the clock tree
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
source $constraints
set_propagated_clock [all_clocks]

# A written exception may be several lines of the constraints joined, where
# they differed in one set of objects. A line matches where its objects are
# a subset, and the lines that match must cover the written exception.
proc covers {record written} {
  lassign $record command flags values objects
  lassign $written written_command written_flags written_values written_objects
  if {$command ne $written_command || $flags ne $written_flags || $values ne $written_values} {
    return 0
  }
  if {[dict keys $objects] ne [dict keys $written_objects]} {
    return 0
  }
  dict for {option names} $objects {
    foreach name $names {
      if {$name ni [dict get $written_objects $option]} {
        return 0
      }
    }
  }
  return 1
}

proc written_reasons {command args} {
  set written [exception_key $command $args]
  set reasons {}
  set covered {}
  foreach exception $::exceptions {
    lassign $exception record reason line
    if {![covers $record $written]} {
      continue
    }
    dict set ::matched $line 1
    if {$reason ni $reasons} {
      lappend reasons $reason
    }
    dict for {option names} [lindex $record 3] {
      dict lappend covered $option {*}$names
    }
  }
  dict for {option names} [lindex $written 3] {
    foreach name $names {
      if {![dict exists $covered $option] || $name ni [dict get $covered $option]} {
        error "sdc view: $command: $name of $option comes from no line of $::constraints"
      }
    }
  }
  return $reasons
}

file mkdir [file dirname $view]
set written $view.written
write_sdc -no_timestamp -digits 6 $written
set handle [open $written]
set text [read $handle]
close $handle

# units of the session, which the written values are in
set units {}
foreach {quantity option} {time -time capacitance -capacitance resistance -resistance} {
  lappend units $option [sta::unit_scale_abbreviation $quantity][sta::unit_suffix $quantity]
}

# the view: the written constraints with the reason above each exception
set matched {}
set output [open $view.partial w]
set command ""
set last_reasons {}
foreach line [split [string trimright $text \n] \n] {
  append command $line \n
  if {[string index $line end] eq "\\" || ![info complete $command]} {
    continue
  }
  set name [lindex [split [string trim $command]] 0]
  if {$name in $exception_commands} {
    set arguments [string range [string trim $command] [string length $name] end]
    set reasons [uplevel #0 "written_reasons $name$arguments"]
    if {$reasons ne $last_reasons} {
      foreach reason $reasons {
        foreach comment $reason {
          puts $output "# $comment"
        }
      }
    }
    set last_reasons $reasons
  } else {
    set last_reasons {}
  }
  puts -nonewline $output $command
  if {$name eq "current_design"} {
    puts $output "set_units $units"
  }
  set command ""
}
close $output

foreach exception $exceptions {
  set line [lindex $exception 2]
  if {![dict exists $matched $line]} {
    error "sdc view: the exception at $constraints line $line is not in the written constraints"
  }
}
file delete $written
file rename -force $view.partial $view
puts "sdc view: $view, [llength $exceptions] exceptions with their reasons"
