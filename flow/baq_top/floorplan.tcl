set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc find_instances {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# top cell area once every flop is its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[dict exists $scan_twin [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# partitions and memories
set partition_master [[find_instances {^u_part0$}] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set sram_insts {}
set sram_area 0.0
set sram_width 0.0
foreach {pattern orientation} $srams {
  set inst [find_instances $pattern]
  lappend sram_insts $inst $orientation
  set master [$inst getMaster]
  # turned by a quarter, so height and width change places
  set width [expr {[$master getHeight] / double($dbu)}]
  set height [expr {[$master getWidth] / double($dbu)}]
  set sram_area [expr {$sram_area + ($width + $macro_halo) * ($height + 2 * $macro_halo)}]
  set sram_width [expr {max($sram_width, $width)}]
}

# outline
# The partitions stand in one column between the west strip and the column
# of top logic, which holds the top's cells at the target utilization
# beside the two memories.
set channel [expr {floor($partition_channel / $row_height) * $row_height}]
set strip [expr {round($west_strip / $site_width) * $site_width}]
set core_height [expr {4 * $partition_height + 3 * $channel}]
set column [expr {($cell_area / $utilization + $sram_area) / $core_height}]
set column [expr {ceil(max($column, $sram_width + $macro_halo + $logic_band + $output_band) / $site_width) * $site_width}]
set core_width [expr {$strip + $partition_width + $column}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source flow/tracks.tcl
puts [format "floorplan: top cell area %.0f um2, die %.2f x %.2f um, column %.2f um" $cell_area $die_width $die_height $column]

# memories against the east edge at mid-height, pins towards the logic
set middle [expr {$margin_y + $core_height / 2}]
lassign $sram_insts upper upper_orientation lower lower_orientation
set x [expr {$margin_x + $core_width - $sram_width}]
place_macro -macro_name [$upper getName] -location [list $x [expr {$middle + $sram_gap / 2}]] -orientation $upper_orientation
set lower_height [expr {[[$lower getMaster] getWidth] / double($dbu)}]
place_macro -macro_name [$lower getName] -location [list $x [expr {$middle - $sram_gap / 2 - $lower_height}]] -orientation $lower_orientation

# Rows stop a full halo short of the memories, which leaves room for the
# memories' power grid to keep its straps apart from the core's.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# partitions, u_part0 in the north
set x [expr {$margin_x + $strip}]
set y [expr {$margin_y + $core_height - $partition_height}]
foreach name $partitions {
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  set y [expr {$y - $partition_height - $channel}]
}

cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo

# The channels between partitions hold no logic, so that top cells stay in
# the column and the west strip instead of spreading 1.6 mm to the west.
set previous ""
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  if {$previous ne ""} {
    create_blockage -region [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$previous yMin] / double($dbu)}]]
  }
  set previous $box
}

# west pins facing their partitions' pins
source flow/pins.tcl
set die [$block getDieArea]
foreach name $partitions {
  set index [string range $name end end]
  foreach iterm [[$block findInst $name] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match w_* $pin]} {
      continue
    }
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    place_pin -pin_name w${index}[string range $pin 1 end] -layer $pin_layer -location [list [expr {[$die xMin] / double($dbu)}] $y] -force_to_die_boundary
  }
}

# east streams beside their partitions, clear of the memories
set quarter [expr {$partition_height / 4}]
set y [expr {$margin_y + $core_height - $partition_height / 2}]
place_pin_row e0_* east $y $pin_pitch
set y [expr {$margin_y + $core_height - $partition_height - $channel - $quarter}]
place_pin_row e1_* east $y $pin_pitch
set y [expr {$margin_y + 2 * $partition_height + $channel - 3 * $quarter}]
place_pin_row e2_* east $y $pin_pitch
set y [expr {$margin_y + $partition_height / 2}]
place_pin_row e3_* east $y $pin_pitch

# clock, reset and descriptors between the memories
set count [llength [get_ports $middle_pins]]
set pitch [expr {min($pin_pitch, floor(0.8 * $sram_gap / $count / 0.42) * 0.42)}]
place_pin_row $middle_pins east $middle $pitch

# fabric and test above the column
set count [llength [get_ports $north_pins]]
set pitch [expr {min($pin_pitch, floor(0.9 * $column / $count / 0.48) * 0.48)}]
place_pin_row $north_pins north [expr {$margin_x + $core_width - $column / 2}] $pitch $north_pin_layer

set_routing_layers -signal $signal_layers
