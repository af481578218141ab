set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set stage $::env(STAGE)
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
read_def $build/$stage.def

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pin Names" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution $picture_resolution $build/$stage.png
