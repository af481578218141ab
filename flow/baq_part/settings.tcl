# macros and hardened blocks
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist}
set blocks {}

# floorplan
set utilization 0.53
set aspect_ratio 1.6
set core_margin 7.56
set macro_halo 10.0
set ring_power_gap 7.56
set channel_min 50.0
set rings {
  {g_ring\[0\]\..*u_macro$} R0
  {g_ring\[1\]\..*u_macro$} MX
  {g_ring\[2\]\..*u_macro$} R0
  {g_ring\[3\]\..*u_macro$} MX
}

# pins
set pin_layer Metal3
set pin_pitch 2.94
set west_pins_a {w_iq[*] w_carrier[*] w_valid}
set west_pins_b {w_slot_start w_terminal[*] w_waveform[*]}
set east_pins_north {e_* rec_*}
set east_pins_middle {clk rst_n scan_en test_mode scan_in[*] scan_out[*]}
set east_pins_south {seed_* wave_* cfg_* evt_*}

# routing
set signal_layers Metal2-Metal5
set supply_pin_layer TopMetal1

# power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set sram_strap_width 2.0
set sram_strap_pitch 15.0

# placement
set place_density 0.62

# scan
set scan_buffer sg13g2_buf_4
set scan_fanout 8
set sync_first_stage {\.stage1(\[[0-9]+\])?\$}
set scan_band 15.12
set scan_chains {
  {scan_in[0] scan_out[0] clk north}
  {scan_in[1] scan_out[1] clk south}
}

# clock tree
set cts_cluster_size 8
set cts_buffer_distance 100.0
set cts_max_skew 0.15

# partition share of a boundary path in the budget set
set inside_budget 3.0

# timing repair
set setup_margin 0.10
set hold_margin 0.05
set sram_hold_margin 0.10
set sdc_hold_uncertainty 0.05
set routed_hold_margin 0.05

# routing capacity kept back for detailed routing, which crowded lower
# layers slow down most
set layer_adjustments {
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
}
set antenna_margin 30

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# reports
set report_paths 30
set picture_resolution 2.5
