# CLOCK MARGINS
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are characterized at the typical corner only, so their delays carry a wider derate at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {byte_valid byte_data[*] byte_last status_valid status_data[*]}]
# The SRAM address, mask and control pins list 0.04 ns, which no cell meets. They are held to this design limit instead.
set_max_transition 1.5 [current_design]

# CROSSINGS
# clk and ring_clk are asynchronous. Every path between them ends on a synchronizer or on data qualified by one, so only its delay is bounded,
# by one core clock period of the grade.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# A synchronizer has no hold relation to a clock it does not share.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
if {![info exists ::synthesis]} {
  # Both resets are asynchronous to every clock and enter through reset synchronizers, or straight to the flops in test mode. Their delay is bounded by one core clock period and hold does not apply.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}
