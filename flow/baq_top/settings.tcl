# macros and hardened blocks
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set blocks {baq_part}

# floorplan
set partitions {u_part0 u_part1 u_part2 u_part3}
set partition_channel 30.0
set west_strip 20.0
set core_margin 1.0
set utilization 0.50
set macro_halo 10.0
set partition_halo 1.0
set sram_gap 120.0
set logic_band 200.0
set output_band 20.0
set srams {
  {u_term_avg\..*u_macro$} R270
  {u_wave_table\..*u_macro$} R270
}

# pins
set pin_layer Metal3
set north_pin_layer Metal2
set pin_pitch 2.94
set north_pins {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hreadyout hresp hrdata[*] scan_en test_mode scan_in[*] scan_out[*]}
set middle_pins {clk rst_n desc_valid desc_data[*]}

# routing
set signal_layers Metal2-TopMetal1
set supply_pin_layer TopMetal2

# power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set upper_strap_width 4.0
set upper_strap_pitch 75.6
set sram_strap_width 2.0
set sram_strap_pitch 15.0
set sram_grid_halo 2.0

# placement
set flow_max_slew 0.60
set place_density 0.60

# scan
set scan_buffer sg13g2_buf_4
set scan_fanout 8
set sync_first_stage {\.stage1(\[[0-9]+\])?\$}
set scan_band 15.12
set scan_chains {
  {scan_in[8] scan_out[8] clk all}
  {scan_in[9] scan_out[9] hclk all}
}
set scan_passes {
  u_part0 {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
  u_part1 {scan_in[2] scan_out[2] scan_in[3] scan_out[3]}
  u_part2 {scan_in[4] scan_out[4] scan_in[5] scan_out[5]}
  u_part3 {scan_in[6] scan_out[6] scan_in[7] scan_out[7]}
}

# clock tree
set cts_cluster_size 8
set cts_buffer_distance 100.0
set cts_max_skew 0.15

# timing repair
set setup_margin 0.10
set hold_margin 0.05
set sram_hold_margin 0.10
set sdc_hold_uncertainty 0.05
set routed_hold_margin 0.06

# routing capacity kept back for detailed routing
set layer_adjustments {
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
  TopMetal1 0.15
}
set antenna_margin 30

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# reports
set report_paths 30
set picture_resolution 4.0
