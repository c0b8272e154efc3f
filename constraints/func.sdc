source /opt/signoff/sdc.tcl
source constraints/period.sdc

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# MODE
# Synthesis reads these constraints through constraints/synth.sdc, which times the test pins and resets as inputs instead.
if {![info exists ::synthesis]} {
  # Functional mode holds scan shift and the reset synchronizer bypass off.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

source constraints/common.sdc

# DEMODULATOR INTERFACE
set core_clock [at_mean_arrival clk]
set demodulator_inputs [get_ports {sample_valid sample_data[*] descriptor_valid descriptor_data[*]}]
set demodulator_outputs [get_ports {sample_ready descriptor_ready}]
set_input_delay {*}$core_clock -max 5.0 $demodulator_inputs
set_input_delay {*}$core_clock -min 0.0 $demodulator_inputs
set_output_delay {*}$core_clock -max 5.0 $demodulator_outputs
set_output_delay {*}$core_clock -min 0.0 $demodulator_outputs

# MAC INTERFACE
set mac_inputs [get_ports {byte_ready status_ready}]
set mac_outputs [get_ports {byte_valid byte_data[*] byte_last status_valid status_data[*]}]
set_input_delay {*}$core_clock -max 5.6 $mac_inputs
set_input_delay {*}$core_clock -min 0.0 $mac_inputs
set_output_delay {*}$core_clock -max 5.6 $mac_outputs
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
set_input_delay {*}$core_clock -max 5.0 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 5.6 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$ring_clock -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max 5.6 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[7]}]

# TEST PINS AND RESETS IN SYNTHESIS
# Synthesis keeps the load multiplexer of every register whose clear depends on an untimed input or on a path under an
# exception, and the reset bypass puts test_mode and rst_n on every clear. So for synthesis alone they are timed as
# ordinary inputs, and the register banks can get clock gates.
if {[info exists ::synthesis]} {
  set_input_delay {*}$core_clock -max 5.0 [get_ports {scan_en test_mode rst_n}]
  set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en test_mode rst_n}]
  set_input_delay {*}$ring_clock -max 5.0 [get_ports ring_rst_n]
  set_input_delay {*}$ring_clock -min 0.0 [get_ports ring_rst_n]
}
