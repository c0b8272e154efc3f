source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# MODE
# Synthesis reads these constraints through constraints/ihp_synth.sdc, which times the test pins and resets as inputs instead.
if {![info exists ::synthesis]} {
  # The reference is timed in functional mode, with scan shift and the reset synchronizer bypass off.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# CLOCK MARGINS
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {byte_valid byte_data[*] byte_last status_valid status_data[*]}]

# CROSSINGS
# clk and ring_clk are asynchronous. Every path between them ends on a synchronizer or on data qualified by one, so only its delay is bounded.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# A synchronizer has no hold relation to a clock it does not share.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
if {![info exists ::synthesis]} {
  # Both resets are asynchronous to every clock and enter through reset synchronizers. Their delay is bounded and hold does not apply.
  set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}

# DEMODULATOR INTERFACE
# Port budgets keep the sky130 share of the period: 40% for the demodulator, 45% for the MAC.
set core_clock [at_mean_arrival clk]
set demodulator_inputs [get_ports {sample_valid sample_data[*] descriptor_valid descriptor_data[*]}]
set demodulator_outputs [get_ports {sample_ready descriptor_ready}]
set_input_delay {*}$core_clock -max 3.478 $demodulator_inputs
set_input_delay {*}$core_clock -min 0.0 $demodulator_inputs
set_output_delay {*}$core_clock -max 3.478 $demodulator_outputs
set_output_delay {*}$core_clock -min 0.0 $demodulator_outputs

# MAC INTERFACE
set mac_inputs [get_ports {byte_ready status_ready}]
set mac_outputs [get_ports {byte_valid byte_data[*] byte_last status_valid status_data[*]}]
set_input_delay {*}$core_clock -max 3.895 $mac_inputs
set_input_delay {*}$core_clock -min 0.0 $mac_inputs
set_output_delay {*}$core_clock -max 3.895 $mac_outputs
set_output_delay {*}$core_clock -min 0.0 $mac_outputs

# REGISTER RING
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max 20.0 [get_ports ring_in]
set_input_delay {*}$ring_clock -min 0.0 [get_ports ring_in]
set_output_delay {*}$ring_clock -max 20.0 [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_out]

# SCAN PORTS
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 3.478 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 3.895 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$ring_clock -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max 5.6 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[7]}]

# TEST PINS AND RESETS IN SYNTHESIS
# As for sky130 (constraints/func.sdc): synthesis times them as ordinary inputs, so that register banks can get clock gates.
if {[info exists ::synthesis]} {
  set_input_delay {*}$core_clock -max 3.478 [get_ports {scan_en test_mode rst_n}]
  set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en test_mode rst_n}]
  set_input_delay {*}$ring_clock -max 3.478 [get_ports ring_rst_n]
  set_input_delay {*}$ring_clock -min 0.0 [get_ports ring_rst_n]
}
