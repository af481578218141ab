set design $::env(DESIGN)
set build $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$design/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach block $blocks {
  read_lef [file dirname $build]/$block/views/$block.lef
}
read_def $build/final.def

# nets and cells of the tree below a clock port
proc tree {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "clock picture: $::design has no port $port"
  }
  set nets [list [$bterm getNet]]
  set cells {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
        continue
      }
      lappend cells $inst
      set out [expr {[string match *slgcp* $master] ? "GCLK" : ([string match *inv* $master] ? "Y" : "X")}]
      lappend nets [[$inst findITerm $out] getNet]
    }
  }
  return [list $nets $cells]
}

# Highlight groups 1 and 4 draw yellow and red, 2 and 3 cyan and magenta.
# Later groups are drawn over earlier ones, so the cells come last.
set clocks {clk {1 4 yellow red}}
if {[[ord::get_db_block] findBTerm hclk] ne "NULL"} {
  lappend clocks hclk {2 3 cyan magenta}
}
foreach {clock groups} $clocks {
  lassign [tree $clock] nets cells
  dict set trees $clock [list $groups [lmap net $nets {$net getName}] [lmap inst $cells {$inst getName}]]
  puts "$clock: [llength $nets] nets, [llength $cells] cells"
}

# legend in the top left corner
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $dbu}]
set x [expr {double([$die xMin]) / $dbu + 0.02 * $width}]
set y [expr {double([$die yMax]) / $dbu - 0.02 * $width}]

# Highlights need the GUI, so the picture is drawn in one that runs this
# script and closes. The GUI only warns where it can't write the image, so
# the file is checked afterwards.
set picture $build/clock.png
file delete $picture
gui::show {
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  # placement shown as its density, dimmed
  gui::set_heatmap Placement ShowLegend 0
  gui::set_heatmap Placement Alpha 35
  gui::set_display_controls "Heat Maps/Placement Density" visible true

  dict for {clock tree} $trees {
    lassign $tree groups nets cells
    lassign $groups net_group cell_group net_colour cell_colour
    foreach net $nets {
      gui::highlight_net $net $net_group
    }
    foreach inst $cells {
      gui::highlight_inst $inst $cell_group
    }
    add_label -position [list $x $y] -anchor "top left" -color white -size 16 \
      "$clock tree: $net_colour nets, $cell_colour cells ([llength $cells])"
    set y [expr {$y - 0.04 * $width}]
  }

  save_image -resolution [expr {$picture_resolution / 2}] $picture
} false
if {![file exists $picture]} {
  error "clock picture: no $picture"
}
