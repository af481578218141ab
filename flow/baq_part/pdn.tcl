# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with its TopMetal1 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ring macros
# Their supply pins run upright on Metal4, so Metal5 straps cross them and
# meet the core's TopMetal1 straps above.
define_pdn_grid -name rings -macro -cells $macros -grid_over_boundary
add_pdn_stripe -grid rings -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid rings -layers {Metal4 Metal5}
add_pdn_connect -grid rings -layers {Metal5 TopMetal1}
