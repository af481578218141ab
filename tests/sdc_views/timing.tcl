set design $::env(DESIGN)
set result $::env(RESULT)
set_thread_count $::env(THREADS)

foreach lef $::env(SDC_LEFS) {
  read_lef $lef
}
foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)

set errors {}
set warnings {}
set lines {}
if {[info exists ::env(SDC_VIEW)]} {
  set view $::env(SDC_VIEW)

  # lines that lean on files or Tcl outside the view
  set handle [open $view]
  set number 0
  foreach line [split [read $handle] \n] {
    incr number
    if {[regexp {^\s*(source|proc|set)\s} $line -> word]} {
      lappend lines "[file tail $view] line $number: $word"
    }
  }
  close $handle

  # The view is read as it stands, with no file to source.
  rename ::source ::plain_source
  proc ::source {args} {
    error "source $args"
  }
  with_output_to_variable said {
    set ::failed [catch {read_sdc $::view} ::message]
  }
  rename ::source {}
  rename ::plain_source ::source
  if {$failed} {
    lappend errors $message
  }
  foreach line [split $said \n] {
    if {[regexp {^\[?(ERROR|Error)} $line]} {
      lappend errors [string trim $line]
    } elseif {[regexp {^\[?(WARNING|Warning)} $line]} {
      lappend warnings [string trim $line]
    }
  }
} else {
  # the project's constraints, read as sign-off reads them after the tree
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
  if {[catch {source $::env(CONSTRAINTS)} message]} {
    lappend errors $message
  }
  set_propagated_clock [all_clocks]

  # Once the constraints have asked for an arrival, a net keeps the model it
  # had then, so the parasitics are read again as sign-off does.
  read_spef $::env(SPEF)
}

# unconstrained endpoints, as the timer counts them
with_output_to_variable said {
  set ::clean [check_setup -unconstrained_endpoints]
}
if {![regexp {There (?:are|is) (\d+) unconstrained endpoint} $said -> unconstrained]} {
  if {!$clean} {
    error "sdc views: unread check_setup report: $said"
  }
  set unconstrained 0
}

# worst slack of the design and at every port, rise and fall
proc worst {pin property} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return none
  }
  return [format %.6f [tcl::mathfunc::min {*}$values]]
}

proc slack {value} {
  if {abs($value) < 1e6} {
    return [format %.6f $value]
  }
  return none
}

set output [open $result.partial w]
puts $output [list setup [slack [sta::worst_slack -max]] hold [slack [sta::worst_slack -min]] unconstrained $unconstrained]
set ports {}
foreach port [get_ports *] {
  if {[get_property $port direction] in {input output}} {
    dict set ports [get_full_name $port] $port
  }
}
foreach name [lsort [dict keys $ports]] {
  set port [dict get $ports $name]
  puts $output [list port $name [worst $port slack_max] [worst $port slack_min]]
}
foreach line $lines {
  puts $output [list line $line]
}
foreach error $errors {
  puts $output [list error $error]
}
foreach warning $warnings {
  puts $output [list warning $warning]
}
close $output
file rename -force $result.partial $result
puts "sdc views: $result"
