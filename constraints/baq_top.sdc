# mode: func or shift, from signoff's [[mode]] vars or the flow's environment
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "baq_top.sdc: unknown mode $mode"
}

# clk and hclk
# In shift both ports carry the tester's 25 MHz scan clock in phase, so the
# two clocks are timed together there.
if {$mode eq "func"} {
  create_clock -name clk -period 8.70 [get_ports clk]
  create_clock -name hclk -period 20.0 [get_ports hclk]
} else {
  create_clock -name clk -period 40.0 [get_ports clk]
  create_clock -name hclk -period 40.0 [get_ports hclk]
}
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# test pins
if {$mode eq "func"} {
  # no shift in functional use, and the reset synchronizers are in the path
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # shift with every reset synchronizer bypassed, as the tester drives it
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  # the tester holds both resets inactive while it shifts
  set_case_analysis 1 [get_ports rst_n]
  set_case_analysis 1 [get_ports hresetn]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# electrical limits
set_max_fanout 8 [current_design]

# drivers and loads
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# west samples
set west_inputs [get_ports {w0_* w1_* w2_* w3_*}]
set_input_delay {*}$main -max 3.9 $west_inputs
set_input_delay {*}$main -min 0.0 $west_inputs

# east streams and descriptors
set east_outputs [get_ports {e0_* e1_* e2_* e3_* desc_*}]
set_output_delay {*}$main -max 4.3 $east_outputs
set_output_delay {*}$main -min 0.0 $east_outputs

# ahb-lite
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fabric -max 9.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$fabric -max 9.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# scan
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$fabric -max 9.0 $scan_inputs
set_input_delay {*}$fabric -min 0.0 $scan_inputs
set_output_delay {*}$fabric -max 9.0 [get_ports {scan_out[*]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[*]}]

# resets
# Both resets assert asynchronously and are released by a synchronizer in
# their own domain, so each gets a bound of its domain's period and no hold
# check.
set_max_delay 8.70 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# crossings between clk and hclk
if {$mode eq "func"} {
  # The clocks are asynchronous in functional use. Every crossing passes a
  # synchronizer or a handshake, and its data must settle within one clk
  # period so that the receiving side never samples a stale word.
  set_max_delay 8.70 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
  set_max_delay 8.70 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
  # hold has no meaning between asynchronous clocks
  set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
  # Chains 0 to 8 shift on clk but their ports are timed on hclk. They carry
  # nothing in functional use and get one hclk period, because the 9 ns port
  # delays leave nothing of the 8.70 ns crossing bound.
  set_max_delay 20.0 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks clk]
  set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_ports {scan_out[*]}]
}
