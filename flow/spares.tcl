set timing_corners {slow fast}
set timing_modes {func shift}
source flow/setup.tcl
source flow/$design/spares.tcl
if {[info exists ::env(VARIANT)] && $::env(VARIANT) ne ""} {
  source flow/$design/$::env(VARIANT)_spares.tcl
}
read_db $::env(START_DB)
set ::clock_tree_built 1
source flow/read_timing.tcl

# one cluster: type, cell, copies and the level that its inputs are tied to
set spare_mix {
  inv   sg13g2_inv_2         2 lo
  nand2 sg13g2_nand2_1       2 hi
  nor2  sg13g2_nor2_1        2 lo
  aoi   sg13g2_a21oi_1       1 hi
  mux2  sg13g2_mux2_1        1 lo
  xor2  sg13g2_xor2_1        1 hi
  buf   sg13g2_buf_4         1 lo
  delay sg13g2_dlygate4sd3_1 1 hi
  flop  sg13g2_sdfrbpq_1     1 lo
}
set spare_high_pins {RESET_B}
set spare_wide sg13g2_sdfrbpq_1
set tie_fanout 7
set spare_not_logic {^sg13g2_(fill|decap|antenna|tie)}

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# every start cell stays where it is
remove_fillers
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# logic cells by grid tile
set logic {}
set tiles {}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [regexp $spare_not_logic [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend logic [list $x $y]
  set tile [list [expr {int(($x - [$core xMin] / double($dbu)) / $spare_grid)}] [expr {int(($y - [$core yMin] / double($dbu)) / $spare_grid)}]]
  if {[dict exists $tiles $tile]} {
    lassign [dict get $tiles $tile] count sum_x sum_y
  } else {
    lassign {0 0.0 0.0} count sum_x sum_y
  }
  dict set tiles $tile [list [expr {$count + 1}] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}

# a candidate cluster at the logic centroid of every tile that holds logic
set sites {}
dict for {tile figures} $tiles {
  lassign $figures count sum_x sum_y
  lappend sites [list $count [expr {$sum_x / $count}] [expr {$sum_y / $count}] $tile]
}
set sites [lsort -integer -index 0 [lsort -dictionary -index 3 $sites]]

# Each candidate takes the place where the legalizer puts a flip-flop, the
# widest cell of a cluster, since in dense rows the nearest gap of its width
# can lie tens of um from the centroid. The probe flip-flops are removed
# again, and their places are used for the kept clusters.
set probes {}
set index 0
foreach site $sites {
  lassign $site count x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $spare_wide] spare_probe_$index]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend probes $inst
  incr index
}
detailed_placement
set placed_sites {}
foreach site $sites inst $probes {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  lappend placed_sites [list [lindex $site 0] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [lindex $site 3] $x $y [$inst getOrient]]
  odb::dbInst_destroy $inst
}
set sites $placed_sites

# Clusters are dropped, from the sparsest tile up, while every logic cell
# keeps at least one within the planning reach.
set members [lrepeat [llength $sites] {}]
set cover {}
set cell 0
foreach point $logic {
  lassign $point x y
  set count 0
  set index 0
  foreach site $sites {
    if {abs($x - [lindex $site 1]) + abs($y - [lindex $site 2]) <= $spare_reach} {
      lset members $index [concat [lindex $members $index] $cell]
      incr count
    }
    incr index
  }
  if {$count == 0} {
    error "spares: logic cell at ($x, $y) has no candidate cluster within $spare_reach um"
  }
  lappend cover $count
  incr cell
}
set kept {}
set index 0
foreach site $sites {
  set needed 0
  foreach cell [lindex $members $index] {
    if {[lindex $cover $cell] < 2} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend kept $site
  } else {
    foreach cell [lindex $members $index] {
      lset cover $cell [expr {[lindex $cover $cell] - 1}]
    }
  }
  incr index
}
set kept [lsort -real -index 1 [lsort -real -index 2 $kept]]
puts "spares: [llength $sites] candidate clusters, [llength $kept] kept for [llength $logic] logic cells"

# the clusters, each input tied through a tie cell of its own cluster
global_route -start_incremental
set cluster 0
set added {}
foreach site $kept {
  incr cluster
  lassign $site count x y tile flop_x flop_y flop_orient
  set prefix [format "spare_c%02d" $cluster]
  set first [llength $added]
  set inputs {lo {} hi {}}
  foreach {type master copies level} $spare_mix {
    for {set copy 0} {$copy < $copies} {incr copy} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_${type}_$copy]
      lappend added $inst
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set pin_level [expr {[$mterm getName] in $spare_high_pins ? "hi" : $level}]
        dict lappend inputs $pin_level $iterm
      }
    }
  }
  foreach level {lo hi} {
    set pins [dict get $inputs $level]
    set ties [expr {([llength $pins] + $tie_fanout - 1) / $tie_fanout}]
    for {set tie 0} {$tie < $ties} {incr tie} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tie$level] ${prefix}_tie${level}_$tie]
      lappend added $inst
      set net [odb::dbNet_create $block ${prefix}_${level}_$tie]
      [$inst findITerm [string toupper L_$level]] connect $net
      set tie_nets($tie) $net
    }
    set pin 0
    foreach iterm $pins {
      $iterm connect $tie_nets([expr {$pin * $ties / [llength $pins]}])
      incr pin
    }
  }
  foreach inst [lrange $added $first end] {
    if {[[$inst getMaster] getName] eq $spare_wide} {
      $inst setOrient $flop_orient
      $inst setLocation $flop_x $flop_y
      $inst setPlacementStatus LOCKED
    } else {
      $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
      $inst setPlacementStatus PLACED
    }
  }
}
global_connect

# the other cells in free sites next to their flip-flop
detailed_placement
foreach inst $added {
  $inst setPlacementStatus PLACED
}
check_placement
set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"
      && [dict get $start_status [$inst getName]] eq "PLACED"} {
    incr moved
  }
}
if {$moved} {
  error "spares: $moved start cells lost their lock"
}
puts "spares: $cluster clusters, [llength $added] cells added"
global_route -end_incremental
detailed_route -output_drc $build/route_drc.rpt -verbose 1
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
record_stage 11_spares [dict create router_violations $violations antenna_nets $antennas \
  clusters $cluster cells_added [llength $added]]
if {$violations > 0} {
  error "spares: $violations routing violations"
}
