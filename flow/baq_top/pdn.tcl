# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with its TopMetal2 straps as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal2 -width $upper_strap_width -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions, joined to the TopMetal2 straps at their TopMetal1 pins
define_pdn_grid -name partitions -macro -cells $blocks -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# memories
# Turned by a quarter, their Metal4 supply pins run east to west, so
# upright TopMetal1 straps cross them.
# The core straps stop a halo short of the memories, since their ends
# otherwise come diagonally too close to the memories' own straps.
define_pdn_grid -name memories -macro -cells $macros -grid_over_boundary -halo $sram_grid_halo
add_pdn_stripe -grid memories -layer TopMetal1 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid memories -layers {Metal4 TopMetal1}
add_pdn_connect -grid memories -layers {TopMetal1 TopMetal2}
