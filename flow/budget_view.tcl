# mean clock arrival at the clocked registers, as flat timing counts it
set sum 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins -clock [all_clocks]] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  }
  set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  incr count
}
if {$count == 0} {
  error "budget view: no registers"
}
set reference [expr {$sum / $count}]

# Setup at an input and the late delay to an output are raised to the
# partition's share, counted from that arrival. Hold and the early delays
# (the groups with an sdf_cond) keep their values.
set setup_floor [expr {$inside_budget - $reference}]
set output_floor [expr {$reference + $inside_budget}]
puts [format "budget view: registers at %.3f ns, setup at least %.3f ns, late outputs at least %.3f ns" \
  $reference $setup_floor $output_floor]

set handle [open $build/views/${design}_$corner.lib]
set lines [split [read $handle] \n]
close $handle

set result {}
set depth 0
set timing_depth -1
set kind {}
set early 0
set floor {}
set raised 0
foreach line $lines {
  if {$timing_depth < 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set timing_depth $depth
    set kind {}
    set early 0
  }
  if {$timing_depth >= 0} {
    regexp {timing_type\s*:\s*(\w+)} $line -> kind
    if {[regexp {sdf_cond\s*:} $line]} {
      set early 1
    }
    if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line -> table]} {
      set floor {}
      if {$kind eq "setup_rising" && $table in {rise_constraint fall_constraint}} {
        set floor $setup_floor
      } elseif {$kind eq "rising_edge" && !$early && $table in {cell_rise cell_fall}} {
        set floor $output_floor
      }
    }
    if {$floor ne "" && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
      set values {}
      foreach value [split $numbers ,] {
        if {$value < $floor} {
          set value [format %.5f $floor]
          incr raised
        }
        lappend values $value
      }
      set line $head[join $values ,]$tail
    }
    if {[string match *\)* $line] && [string match *\;* $line]} {
      set floor {}
    }
  }
  if {[regexp {^library\s*\(} $line]} {
    set line "library (${design}_budget) \{"
  }
  lappend result $line
  incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
  if {$timing_depth >= 0 && $depth <= $timing_depth} {
    set timing_depth -1
    set floor {}
  }
}

set handle [open $build/views/${design}_budget.lib.partial w]
puts -nonewline $handle [join $result \n]
close $handle
file rename -force $build/views/${design}_budget.lib.partial $build/views/${design}_budget.lib
puts "budget view: $raised table entries raised"
