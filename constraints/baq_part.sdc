# mode: func or shift, from signoff's [[mode]] vars or the flow's environment
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "baq_part.sdc: unknown mode $mode"
}

# clk
if {$mode eq "func"} {
  create_clock -name clk -period 8.70 [get_ports clk]
} else {
  create_clock -name clk -period 40.0 [get_ports clk]
}
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# test pins
if {$mode eq "func"} {
  # no shift in functional use, and the reset synchronizers are in the path
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # shift with every reset synchronizer bypassed, as the tester drives it
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  # the tester holds the reset inactive while it shifts
  set_case_analysis 1 [get_ports rst_n]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# electrical limits
set_max_fanout 8 [current_design]

# drivers and loads
# The inputs are driven by the top's transport registers and port buffers,
# and every output feeds one top register within about 100 um.
# Timing views are written with SDC_NO_DRIVERS set, because a model would
# otherwise count the driving cell into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# port budget
# Every port is registered, and a boundary path may take 3.00 ns of the
# 8.70 ns period inside the partition, so the top keeps 8.70 - 3.00 = 5.70 ns
# of each path. One budget serves all four instances.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west samples
set west_inputs [get_ports {w_iq[*] w_carrier[*] w_valid w_slot_start w_terminal[*] w_waveform[*]}]
set_input_delay {*}$outside -max 5.70 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs

# east stream and records
set east_outputs [get_ports {e_iq[*] e_carrier[*] e_valid e_first e_last rec_valid rec_last rec_data[*]}]
set_output_delay {*}$outside -max 5.70 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs
set_input_delay {*}$outside -max 5.70 [get_ports rec_grant]
set_input_delay {*}$outside -min 0.0 [get_ports rec_grant]

# seeds and waveform fetches
set fetch_outputs [get_ports {seed_req seed_carrier[*] seed_terminal[*] wave_req wave_addr[*]}]
set_output_delay {*}$outside -max 5.70 $fetch_outputs
set_output_delay {*}$outside -min 0.0 $fetch_outputs
set fetch_inputs [get_ports {seed_valid seed_tag[*] seed_data[*] wave_valid wave_data[*]}]
set_input_delay {*}$outside -max 5.70 $fetch_inputs
set_input_delay {*}$outside -min 0.0 $fetch_inputs

# configuration and events
set_input_delay {*}$outside -max 5.70 [get_ports {cfg_enable cfg_threshold[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_enable cfg_threshold[*]}]
set_output_delay {*}$outside -max 5.70 [get_ports evt_*]
set_output_delay {*}$outside -min 0.0 [get_ports evt_*]

# scan
set_input_delay {*}$outside -max 5.70 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 5.70 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# reset
# rst_n is asynchronous to clk at the partition and is released by its own
# synchronizer, so it gets a bound of one period and no hold check.
set_max_delay 8.70 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
