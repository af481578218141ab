source flow/setup.tcl
read_db $build/6_place.odb
source flow/read_timing.tcl
estimate_parasitics -placement

# The first name of a hierarchical path is the unit; the netlist is flat,
# but registers and many nets keep the names of their modules.
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(u_[A-Za-z0-9_]+|g_[A-Za-z0-9_]+\[[0-9]+\])\.} $name -> unit]} {
    return $unit
  }
  return ""
}

set report $build/6_place_timing.rpt
set out [open $report w]
puts $out "$design, placed, [dict get $corner_names $corner], mode $::env(SIGNOFF_MODE)"
puts $out [format "setup wns %.3f ns, tns %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $out [format "%-8s  %-50s  %-50s  %s" slack startpoint endpoint units]
foreach path_end [find_timing_paths -path_delay max -group_path_count $report_paths -endpoint_path_count 1 -sort_by_slack] {
  set units {}
  foreach pin [lreverse [[$path_end path] pins]] {
    lappend units [unit_of [get_full_name [get_cells -of_objects $pin]]]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      lappend units [unit_of [get_full_name $net]]
    }
  }
  set crossed {}
  foreach unit $units {
    if {$unit ne "" && $unit ne [lindex $crossed end]} {
      lappend crossed $unit
    }
  }
  puts $out [format "%8.3f  %-50s  %-50s  %s" [sta::time_sta_ui [$path_end slack]] \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]] [join $crossed " > "]]
}
close $out

report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
report_design_area >> $report
