source flow/open.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# CHECKS
set antennas [check_antennas -report_file $::env(STAGE_OUT)/antenna.rpt]
puts "final: $antennas antenna violations"
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUT)/final.odb
write_def $::env(STAGE_OUT)/final.def
write_verilog $::env(STAGE_OUT)/final.v
