set stage_start [clock milliseconds]
set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
source flow/kit.tcl
source flow/$design/settings.tcl
# a release's own settings on top of the level's (release 2.0: v2)
if {[info exists ::env(VARIANT)] && $::env(VARIANT) ne ""} {
  source flow/$design/$::env(VARIANT).tcl
}
set_thread_count $::env(THREADS)
source flow/metrics.tcl

# timing views, of one corner unless the stage names several
if {![info exists timing_corners]} {
  set timing_corners [list $corner]
}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
set corner_libs {}
foreach view $timing_corners {
  set libs [list $platform/lib/sg13g2_stdcell_[dict get $corner_names $view].lib]
  foreach macro $macros {
    lappend libs $kit/sg13g2_sram/lib/${macro}_[dict get $sram_corner_names $view].lib
  }
  # a hardened block at the slow corner by its budget view
  foreach block $blocks {
    set block_view [expr {$view eq "slow" ? "budget" : $view}]
    lappend libs [file dirname $build]/$block/views/${block}_$block_view.lib
  }
  dict set corner_libs $view $libs
  foreach lib $libs {
    if {[llength $timing_corners] > 1} {
      read_liberty -corner $view $lib
    } else {
      read_liberty $lib
    }
  }
}
