source flow/open.tcl
source flow/report.tcl
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# LAYERS
set_routing_layers -signal met1-met4 -clock met1-met4
# met1 carries the rails and the cells' pins, so it gets the most cut. Upper layers keep room for the SRAM pin escapes.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.1

# GLOBAL ROUTE
# The congestion report lists the gcell edges over their cut capacity. The router's own verdict on the full tracks is judged by make from the log, ahead of detailed routing.
set congestion_file $::env(STAGE_OUT)/congestion.rpt
file delete $congestion_file
global_route -congestion_report_file $congestion_file -verbose
set congested 0
if {[file exists $congestion_file]} {
  set channel [open $congestion_file]
  set congested [llength [regexp -all -inline -line {^violation type:} [read $channel]]]
  close $channel
}
puts "global route: $congested gcell edges over their cut capacity"

# ANTENNAS AND TIMING
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
estimate_parasitics -global_routing
# Sign-off extracts with the kit's rules, which read long nets slower than these estimates, so slew and capacitance keep 40% in hand.
repair_design -slew_margin 40 -cap_margin 40
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.15
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# CLOCK BALANCE
estimate_parasitics -global_routing
report_macro_clocks groute_tree
source $::env(CLOCK_BALANCE_HOOK)

estimate_parasitics -global_routing
report_stage groute
report_macro_clocks groute_clocks
write_db $::env(STAGE_OUT)/global.odb
write_def $::env(STAGE_OUT)/global.def
