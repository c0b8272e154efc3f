source flow/open.tcl
source flow/report.tcl
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}

# GLOBAL PLACEMENT
# conb_1 next to some cells breaks the poly rule npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# The placer judges congestion from global routes, so it sees the router's layer cuts. The ACS array between the DIFF macros needs the room.
set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.1
# PLACE_DENSITY gives a second placement for checking the clock tree; the release uses 0.5.
set density 0.5
if {[info exists ::env(PLACE_DENSITY)]} {
  set density $::env(PLACE_DENSITY)
}
global_placement -timing_driven -routability_driven -density $density

estimate_parasitics -placement
report_stage global
write_db $::env(STAGE_OUT)/global.odb
write_def $::env(STAGE_OUT)/global.def
