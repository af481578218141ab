# views of the IHP SG13G2 kit
# The cells' LEF and Liberty are the open flow's copies, which sign-off
# reads too, because their via rules differ from the kit's own. The memories
# come from the kit.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set sram_corner_names {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}

# rows
set site CoreSite
set row_height 3.78
set site_width 0.48

# scan twin of every flip-flop that synthesis may use
set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_cells [dict values $scan_twin]
