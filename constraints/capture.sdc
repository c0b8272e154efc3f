source /opt/signoff/sdc.tcl
source constraints/period.sdc

# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# MODE
# Capture mode holds scan shift off and the reset synchronizers bypassed, as the tester drives them for the capture edge.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The reset pins reach the clears through the bypass, under the common reset bound with removal untimed, so the tester
# must hold them steady around each capture edge.
source constraints/common.sdc

# CORE PORTS
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {sample_valid sample_data[*] descriptor_valid descriptor_data[*] byte_ready status_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {sample_ready descriptor_ready byte_valid byte_data[*] byte_last status_valid status_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# RING PORTS
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in scan_in[7]}]
set ring_outputs [get_ports {ring_out scan_out[7]}]
set_input_delay {*}$ring_clock -max 10.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 10.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs
