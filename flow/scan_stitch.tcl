source flow/setup.tcl
read_db $build/4_global_place.odb
source flow/read_timing.tcl

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $scan_buffer]

# Makes a buffer at x y (um) that drives a new net, and returns its input
# pin and output net.
proc add_buffer {name x y} {
  global block dbu buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm X] connect $net
  return [list [$inst findITerm A] $net]
}

# Removes buffers and tie cells whose outputs nothing reads any more.
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set name [[$inst getMaster] getName]
    if {![string match *buf_* $name] && ![string match *tie* $name]} {
      return
    }
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc center {object} {
  global dbu
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# scan flops by clock
set by_clock {}
foreach clock [lsort -unique [lmap chain $scan_chains {lindex $chain 2}]] {
  foreach register [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $register]]
    if {[[$inst getMaster] getName] in $scan_cells} {
      dict lappend by_clock $clock [list $inst {*}[center $inst]]
    }
  }
}

# Top segments behind the partitions' chains (release 2.0): each chain that
# leaves a partition runs on through the given number of the level's own scan
# flops of that chain's clock, those nearest the partition's scan output,
# before it reaches its scan_out port. The partition's inputs stay as the RTL
# has them. The segments are taken out of the flops that the level's own
# chains get below.
if {[info exists scan_segments]} {
  foreach {name pins} $scan_segments {
    set inst [$block findInst $name]
    foreach {scan_out local_out clock} $pins {
      set pin [$inst findITerm $local_out]
      lassign [center $pin] pin_x pin_y
      set pool [lsort -real -index 3 [lmap flop [dict get $by_clock $clock] {
        list {*}$flop [expr {abs([lindex $flop 1] - $pin_x) + abs([lindex $flop 2] - $pin_y)}]
      }]]
      set segment [lrange $pool 0 [expr {$scan_segment_flops - 1}]]
      dict set by_clock $clock [lmap flop [lrange $pool $scan_segment_flops end] {lrange $flop 0 2}]

      # from the flop nearest the pin, always on to the nearest left
      set order [list [lindex $segment 0]]
      set rest [lrange $segment 1 end]
      while {[llength $rest]} {
        lassign [lindex $order end] last x y
        set best 0
        set best_distance Inf
        set index 0
        foreach flop $rest {
          set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
          if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        lappend order [lindex $rest $best]
        set rest [lreplace $rest $best $best]
      }

      # the pin's net feeds the first flop, and the last flop the port
      set out_port [$block findBTerm $scan_out]
      set old_net [$out_port getNet]
      $out_port disconnect
      remove_dead_driver $old_net
      set chain_net [$pin getNet]
      foreach flop $order {
        set flop_inst [lindex $flop 0]
        [$flop_inst findITerm SCD] connect $chain_net
        set chain_net [[$flop_inst findITerm Q] getNet]
      }
      set out_label [string map {[ _ ] {}} $scan_out]
      lassign [add_buffer ${out_label}_buffer {*}[center $out_port]] buffer_in out_net
      $buffer_in connect $chain_net
      $out_port connect $out_net
      [$block findInst ${out_label}_buffer] setDoNotTouch 1
      puts "scan stitch: $name/$local_out through [llength $order] flops to $scan_out"
    }
  }
}

# chains, ordered by place
# A chain runs out from its scan_in pin in bands over the western half of
# its flops and comes back over the eastern half, so that it also ends near
# its scan_out pin.
foreach chain $scan_chains {
  lassign $chain scan_in scan_out clock half
  set flops [lsort -real -index 2 [dict get $by_clock $clock]]
  set count [llength $flops]
  switch $half {
    south {set flops [lrange $flops 0 [expr {$count / 2 - 1}]]}
    north {set flops [lrange $flops [expr {$count / 2}] end]}
  }
  set start [lindex [center [$block findBTerm $scan_in]] 1]
  set middle [lindex [lsort -real [lmap flop $flops {lindex $flop 1}]] [expr {[llength $flops] / 2}]]
  set out {}
  set back {}
  foreach flop $flops {
    set band [expr {int(abs([lindex $flop 2] - $start) / $scan_band)}]
    if {[lindex $flop 1] < $middle} {
      dict lappend out $band $flop
    } else {
      dict lappend back $band $flop
    }
  }
  set order {}
  set westward 1
  foreach {lane bands} [list $out [lsort -integer [dict keys $out]] $back [lsort -integer -decreasing [dict keys $back]]] {
    foreach band $bands {
      set row [lsort -real -index 1 [dict get $lane $band]]
      if {$westward} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set westward [expr {!$westward}]
    }
  }

  # never end on the first stage of a synchronizer
  set names [lmap flop $order {string map {\\ {}} [[lindex $flop 0] getName]}]
  set last [expr {[llength $order] - 1}]
  if {[regexp $sync_first_stage [lindex $names $last]]} {
    set other [lsearch -regexp -not [lreverse $names] $sync_first_stage]
    set other [expr {$last - $other}]
    set order [lreplace [lreplace $order $other $other [lindex $order $last]] $last $last [lindex $order $other]]
  }

  # Buffer and net names go without brackets, which parasitics files would
  # read as a bus index.
  set in_label [string map {[ _ ] {}} $scan_in]
  set out_label [string map {[ _ ] {}} $scan_out]

  # scan_in through a buffer to the first flop
  set in_port [$block findBTerm $scan_in]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $scan_in]
    $in_port connect $in_net
  }
  lassign [add_buffer ${in_label}_buffer {*}[center $in_port]] buffer_in chain_net
  $buffer_in connect $in_net
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $chain_net
    set chain_net [[$inst findITerm Q] getNet]
  }

  # last flop through a buffer to scan_out
  set out_port [$block findBTerm $scan_out]
  set old_net [$out_port getNet]
  $out_port disconnect
  remove_dead_driver $old_net
  lassign [add_buffer ${out_label}_buffer {*}[center $out_port]] buffer_in out_net
  $buffer_in connect $chain_net
  $out_port connect $out_net

  # Later repairs would take out a port buffer that gains no time.
  foreach name [list ${in_label}_buffer ${out_label}_buffer] {
    [$block findInst $name] setDoNotTouch 1
  }
  puts "scan stitch: $scan_in to $scan_out, [llength $order] flops"
}

write_db $build/5_scan_stitch.odb
