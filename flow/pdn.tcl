source flow/setup.tcl
read_db $build/2_scan_swap.odb

source flow/$design/pdn.tcl
pdngen

# every supply pin on its net, and each net one connected grid
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "power grid: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/3_pdn.odb
