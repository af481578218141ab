source flow/setup.tcl
read_db $build/1_floorplan.odb

# every flop becomes its scan twin with the shift enable on scan_en
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $name]} {
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $scan_twin $name]]

  # the twin has two more pins, so the cell is made anew under its own name
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

report_design_area
write_db $build/2_scan_swap.odb
