# constraints, stopping at any query in them that matches nothing
set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $queries {
  rename $query plain_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [plain_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "constraint matches nothing: QUERY $args"
    }
    return $found
  }]
}

# Stages that repair read every mode, each with its own scenes, since shift
# has hold checks between clk and hclk that functional timing drops.
if {![info exists timing_modes]} {
  set timing_modes [list $::env(SIGNOFF_MODE)]
}
foreach mode $timing_modes {
  if {[llength $timing_modes] > 1} {
    set_mode $mode
  }
  set ::SIGNOFF_MODE $mode
  if {$mode ne [lindex $timing_modes 0]} {
    foreach view $timing_corners {
      define_scene ${mode}_$view -mode $mode -liberty [dict get $corner_libs $view]
    }
  }
  read_sdc constraints/$design.sdc

  # A slew limit tighter than the kit's 2.5 ns, in the flow alone, has long
  # nets buffered strongly enough that the far partitions keep to their
  # outside budget, which their slack alone does not demand.
  if {[info exists flow_max_slew]} {
    set_max_transition $flow_max_slew [current_design]
  }

  # Hold into the memories is padded further than at the registers, because
  # their input checks move most once the wires are extracted. The extra
  # uncertainty on their clock pins lives in the repair sessions alone.
  if {[info exists pad_sram_hold]} {
    set sram_clocks [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter is_macro] -filter "name == A_CLK"]
    if {[llength $sram_clocks]} {
      set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $sram_hold_margin - $hold_margin}] $sram_clocks
    }
  }
}
foreach query $queries {
  rename $query {}
  rename plain_$query $query
}

# wire values of the open flow's platform
source $platform/setRC.tcl
