source flow/open.tcl
source flow/report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met1-met4

# DETAILED ROUTE
detailed_route -output_drc $::env(STAGE_OUT)/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

# ANTENNAS
# Nets that still break a ratio after the router's own cure get diodes and a second route.
set antennas [check_antennas -report_file $::env(STAGE_OUT)/antenna.rpt]
if {$antennas > 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
  # The antenna repair can put repeaters on long nets after the last slew repair, so their inputs are repaired here.
  estimate_parasitics -placement
  repair_design -slew_margin 40 -cap_margin 40
  detailed_placement
  detailed_route -output_drc $::env(STAGE_OUT)/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
  set antennas [check_antennas -report_file $::env(STAGE_OUT)/antenna.rpt]
}
puts "detailed route: $antennas antenna violations"
if {$antennas > 0} {
  error "detailed route: $antennas antenna violations left, see $::env(STAGE_OUT)/antenna.rpt"
}
if {[file size $::env(STAGE_OUT)/route_drc.rpt] > 0} {
  error "detailed route: violations left, see $::env(STAGE_OUT)/route_drc.rpt"
}

estimate_parasitics -placement
report_stage route
write_db $::env(STAGE_OUT)/route.odb
write_def $::env(STAGE_OUT)/route.def
