set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# cell area once every flop is its scan twin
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

# ring macros, north to south
set ring_insts {}
foreach {pattern orientation} $rings {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern"
  }
  lappend ring_insts [lindex $found 0] $orientation
}
set macro_master [[lindex $ring_insts 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# outline
# The ring column with its halos is blocked. The core around it holds the
# cells at the target utilization, and the height never leaves the two pin
# channels less than their minimum.
set column_area [expr {($macro_width + $macro_halo) * (4 * $macro_height + $ring_power_gap + 4 * $macro_halo)}]
set core_area [expr {$cell_area / $utilization + $column_area}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set least_height [expr {4 * $macro_height + $ring_power_gap + 2 * $channel_min}]
if {$core_height < $least_height} {
  set core_height $least_height
}
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# a release that keeps an earlier release's outline gives it whole
if {[info exists die_size]} {
  lassign $die_size die_width die_height
  set core_width [expr {$die_width - 2 * $margin_x}]
  set core_height [expr {$die_height - 2 * $margin_y}]
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source flow/tracks.tcl
puts [format "floorplan: cell area %.0f um2, die %.2f x %.2f um" $cell_area $die_width $die_height]

# ring column along the west edge
# Ring 0 and ring 1 face the north channel with their pins, ring 2 and
# ring 3 the south one, and ring 1 and ring 2 stand back to back.
set channel [expr {($core_height - 4 * $macro_height - $ring_power_gap) / 2}]
set x $margin_x
set y [expr {$margin_y + $core_height - $macro_height}]
set steps [list $channel $ring_power_gap $channel 0]
foreach {inst orientation} $ring_insts {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set y [expr {$y - $macro_height - [lindex $steps 0]}]
  set steps [lrange $steps 1 end]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
puts [format "floorplan: channels %.2f um, utilization %.1f%%" $channel [expr {100 * $cell_area / $row_area}]]

# pins at the west channel mouths, all others on the east edge
set mouth_a [expr {$margin_y + $core_height - $macro_height - $channel / 2}]
set mouth_b [expr {$margin_y + $macro_height + $channel / 2}]
set west_pitch [expr {min($pin_pitch, floor(0.8 * $channel / [llength [get_ports $west_pins_a]] / 0.42) * 0.42)}]
source flow/pins.tcl
place_pin_row $west_pins_a west $mouth_a $west_pitch
place_pin_row $west_pins_b west $mouth_b $west_pitch
place_pin_row $east_pins_north east [expr {0.75 * $die_height}] $pin_pitch
place_pin_row $east_pins_middle east [expr {0.5 * $die_height}] $pin_pitch
place_pin_row $east_pins_south east [expr {0.25 * $die_height}] $pin_pitch

set_routing_layers -signal $signal_layers
