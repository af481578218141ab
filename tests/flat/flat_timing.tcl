set design $::env(DESIGN)
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set out $::env(FLAT_OUT)
source flow/kit.tcl
set_thread_count $::env(THREADS)

# partition share of a boundary path, as in the partition budget set
set inside_budget 3.0

# The settings of each level are read in an interpreter of their own, since
# the levels use the same variable names.
proc setting {level name} {
  set reader [interp create]
  $reader eval [list source flow/$level/settings.tcl]
  set value [$reader eval [list set $name]]
  interp delete $reader
  return $value
}

proc need {path} {
  if {![file readable $path]} {
    error "flat timing: missing $path"
  }
  return $path
}

set blocks [setting $design blocks]
set levels [concat $blocks [list $design]]
set macros {}
foreach level $levels {
  lappend macros {*}[setting $level macros]
}
set macros [lsort -unique $macros]

# libraries of this corner
read_lef $tech_lef
read_lef $cell_lef
read_liberty $platform/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
  read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $sram_corner_names $corner].lib
}

# blocks first, so that the top links to their netlists
foreach level $levels {
  read_verilog [need $::env(NETLIST_$level)]
}
link_design -hier $design

# parasitics of the top, and of every instance of each block
set spef [dict get $corner_names $corner].spef
read_spef [need $::env(PARASITICS_$design)/$spef]
set instances {}
foreach inst [get_cells *] {
  if {![get_property $inst is_hierarchical]} {
    continue
  }

  # the link gives each further instance of a module a copy of its own
  set module [get_property $inst ref_name]
  foreach cell $blocks {
    if {$module eq $cell || [string match ${cell}_* $module]} {
      set name [get_full_name $inst]
      dict set instances $name $cell
      read_spef -path $name [need $::env(PARASITICS_$cell)/$spef]
    }
  }
}

# Every net with a load must have parasitics. A net without them points to
# a netlist that is not the one that was extracted. An input port that
# nothing reads (htrans[0]) and an open output (of a spare cell) have none
# and are passed by.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found \d+ partially unannotated drivers\.\n?(.*)$} $annotation -> missing parts]} {
  error "flat timing: no annotation report"
}
proc loaded {drivers} {
  set names {}
  foreach driver [split [string trim $drivers] \n] {
    set driver [string trim $driver]
    set port [get_ports -quiet $driver]
    if {[llength $port] && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
      continue
    }
    set pin [get_pins -quiet $driver]
    if {[llength $pin] && [llength [get_nets -quiet -of_objects $pin]] == 0} {
      continue
    }
    lappend names $driver
  }
  return $names
}
set unannotated [llength [loaded $missing]]
set partial [llength [loaded $parts]]

set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]

# 5% on-chip variation, whatever the constraints hold
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# whole design
# The result gets its name only once it is complete, so that a session that
# stops half way leaves none.
file mkdir $out
set result [open $out/$mode-$corner.partial w]
puts $result [list timing mode $mode corner $corner \
  setup_wns [sta::worst_slack -max] setup_tns [sta::total_negative_slack -max] \
  setup_failing [sta::endpoint_violation_count max] \
  hold_wns [sta::worst_slack -min] hold_tns [sta::total_negative_slack -min] \
  hold_failing [sta::endpoint_violation_count min] \
  unannotated $unannotated partial $partial instances [dict size $instances]]

set report $out/$mode-$corner.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_parasitic_annotation >> $report

# Worst of the rise and fall values of a pin property, or nothing where the
# pin is not timed.
proc worst_of {pin property pick} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return {}
  }
  return [tcl::mathfunc::$pick {*}$values]
}

# Shares of a boundary path are measured from the mean clock arrival at the
# registers of the instance, as its own constraints measure them. The
# partition's share runs from the pin to the capture register (setup
# included) or from the launch register to the pin. The top has the rest of
# the period less the setup uncertainty, which is charged to it.
dict for {inst cell} $instances {
  set boundary {}
  set clock {}
  foreach pin [get_pins -of_objects [get_cells $inst]] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks]} {
      set clock [lindex $clocks 0]
    } else {
      lappend boundary $pin
    }
  }
  if {$clock eq ""} {
    error "flat timing: no clock reaches $inst"
  }
  set period [get_property $clock period]

  # mean clock arrival at the registers of the instance
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_full_name $clock] -rise_clock [get_full_name $clock] -edge_triggered -clock_pins] {
    if {![string match $inst/* [get_full_name $pin]] || [get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "flat timing: no registers of $inst on [get_full_name $clock]"
  }
  set reference [expr {$sum / $count}]

  set setup {}
  set hold {}
  set inside {-1e9 {} 0}
  set outside {-1e9 {} 0}
  foreach pin $boundary {
    set arrival [worst_of $pin arrival_max max]
    set slack [worst_of $pin slack_max min]
    set early [worst_of $pin slack_min min]
    if {$early ne ""} {
      lappend hold $early
    }
    if {$arrival eq "" || $slack eq ""} {
      continue
    }
    lappend setup $slack

    # a path under a delay bound, such as a scan port in functional mode,
    # has no share of the period
    set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
    if {$path eq "" || [$path is_path_delay]} {
      continue
    }
    set uncertainty [expr {([$path target_clk_arrival] + [$path crpr] - [$path margin] - [$path data_required_time]) * 1e9}]
    set required [expr {$arrival + $slack}]
    if {[get_property $pin direction] eq "input"} {
      set in [expr {$reference + $period - $uncertainty - $required}]
      set away [expr {$arrival - $reference}]
    } else {
      set in [expr {$arrival - $reference}]
      set away [expr {$reference + $period - $uncertainty - $required}]
    }
    set name [get_full_name $pin]
    if {$in > [lindex $inside 0]} {
      set inside [list $in $name $uncertainty]
    }
    if {$away > [lindex $outside 0]} {
      set outside [list $away $name $uncertainty]
    }
  }
  if {![llength $setup] || ![llength $hold]} {
    error "flat timing: no timed path crosses the boundary of $inst"
  }

  puts $result [list boundary mode $mode corner $corner instance $inst \
    setup [tcl::mathfunc::min {*}$setup] hold [tcl::mathfunc::min {*}$hold] \
    reference $reference period $period \
    inside [lindex $inside 0] inside_pin [lindex $inside 1] inside_budget $inside_budget \
    outside [lindex $outside 0] outside_pin [lindex $outside 1] \
    outside_budget [expr {$period - [lindex $outside 2] - $inside_budget}]]

  set handle [open $report a]
  puts $handle "\n$inst boundary"
  close $handle
  report_checks -through $boundary -path_delay max -format full_clock_expanded -digits 3 >> $report
  report_checks -through $boundary -path_delay min -digits 3 >> $report
}
close $result
file rename -force $out/$mode-$corner.partial $out/$mode-$corner.result
puts "flat timing: $design $mode $corner written to $out"
