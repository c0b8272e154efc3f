source flow/open.tcl
source flow/report.tcl
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
# conb_1 next to some cells breaks the poly rule npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -density 0.5

estimate_parasitics -placement
report_stage global
write_db $::env(STAGE_OUT)/global.odb
write_def $::env(STAGE_OUT)/global.def
