set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
source flow/kit.tcl
source flow/$design/settings.tcl
set_thread_count $::env(THREADS)

# timing views of one corner
read_liberty $platform/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $sram_corner_names $corner].lib
}
foreach block $blocks {
  read_liberty [file dirname $build]/$block/views/${block}_$corner.lib
}
