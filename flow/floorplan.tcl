source flow/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach block $blocks {
  read_lef [file dirname $build]/$block/views/$block.lef
}
read_verilog $build/synth.v
link_design $design
source flow/read_timing.tcl

source flow/$design/floorplan.tcl

# every macro placed, inside the core, on the grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "floorplan: macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: macro [$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "floorplan: macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend placed $inst
}

# every endpoint timed
if {![check_setup -verbose -unconstrained_endpoints]} {
  error "floorplan: unconstrained endpoints"
}

report_design_area
write_db $build/1_floorplan.odb
