# Writes the figures of a stage to build/DESIGN/STAGE.metrics, one
# "name value" a line, and prints them. Extra figures of the stage come as a
# dictionary.
proc record_stage {stage {extra {}}} {
  global build stage_start
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

  # cells and utilization, fillers and macros left out
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu) / $dbu}]
  }
  set figures [dict create cells $cells cell_area_um2 [format %.0f $area] \
    utilization_pct [format %.1f [expr {100 * $area / $row_area}]]]

  # slack at each corner, where constraints are read
  foreach scene [expr {[llength [all_clocks]] ? [sta::scenes] : {}}] {
    set name [expr {[$scene name] eq "default" ? $::corner : [$scene name]}]
    foreach {check side} {setup max hold min} {
      dict set figures ${check}_wns_${name}_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
      dict set figures ${check}_tns_${name}_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  set figures [dict merge $figures $extra]
  dict set figures run_time_s [expr {([clock milliseconds] - $stage_start) / 1000}]

  set out [open $build/$stage.metrics w]
  dict for {name value} $figures {
    puts $out "$name $value"
    puts "metric $stage $name $value"
  }
  close $out
}
