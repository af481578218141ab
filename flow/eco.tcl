set timing_corners {slow fast}
set timing_modes {func shift}
source flow/setup.tcl
read_db [file dirname $build]/$design/11_fill.odb
set ::clock_tree_built 1
set pad_sram_hold 1
source flow/read_timing.tcl
source $build/patch.tcl

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc source_net {source} {
  global block
  lassign $source kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    pin {
      set net [[[find_inst $name] findITerm $pin] getNet]
    }
  }
  if {$net eq "NULL"} {
    error "eco: no net for $source"
  }
  return $net
}

# every start cell stays where it is
remove_fillers
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
set touched {}

# cells that no endpoint reads any more
foreach name $eco_removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
}

# new cells and their nets
foreach cell $eco_added {
  lassign $cell name master connections
  odb::dbNet_create $block [lindex [dict get [lindex $connections 0 1] new] 0]
}
set added {}
foreach cell $eco_added {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lappend added $inst
  foreach connection $connections {
    lassign $connection pin source
    set net [source_net $source]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
}

# endpoints onto the new logic
foreach rewire $eco_rewired {
  lassign $rewire name pin source
  set iterm [[find_inst $name] findITerm $pin]
  set old_net [$iterm getNet]
  dict set touched [$old_net getName] 1
  $iterm disconnect
  set net [source_net $source]
  $iterm connect $net
  dict set touched [$net getName] 1
}

# nets left without pins
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
global_connect

# Each new cell starts at the mean of the placed cells that it shares a net
# with, in rounds, so that a chain of new cells follows its placed ends.
set placed {}
for {set round 0} {$round < 10 && [llength $placed] < [llength $added]} {incr round} {
  foreach inst $added {
    if {[lsearch -exact $placed $inst] >= 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
          continue
        }
        set box [$neighbour getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
      lappend placed $inst
    }
  }
}
if {[llength $placed] < [llength $added]} {
  error "eco: [expr {[llength $added] - [llength $placed]}] new cells have no placed neighbour"
}
detailed_placement
check_placement

# only the nets whose pins changed are routed again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $eco_removed] cells removed, [llength $added] added, [llength $eco_rewired] pins rewired, [dict size $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc $build/route_drc.rpt -verbose 1

# Repair on the extracted wires, while the start cells stay locked, and the
# nets that it touches are routed again. It runs only where a path fails,
# since the repair also pads paths that merely pass narrowly, all over the
# design, which the patch does not need.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
set cells_before [llength [$block getInsts]]
global_route -start_incremental
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0
}
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin 0
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/route_drc.rpt -verbose 1
set repair_cells [expr {[llength [$block getInsts]] - $cells_before}]
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/route_antennas.rpt]

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name] && [dict get $start_status $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

filler_placement $fill_cells
global_connect
check_placement
write_db $build/11_fill.odb
write_def $build/final.def
write_verilog $build/final.v

# timing on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
record_stage 11_eco [dict create router_violations $violations antenna_nets $antennas \
  cells_removed [llength $eco_removed] cells_added [llength $added] repair_cells $repair_cells nets_touched [dict size $touched]]
