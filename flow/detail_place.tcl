source flow/open.tcl
source flow/report.tcl
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}

# REPAIR
# The stitched chains and scan_en get their buffer trees here, with the other slew and fanout repairs.
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
set scan_enable [[[$block findInst pin_scan_en] findITerm X] getNet]
puts "scan_en: its pin buffer drives [llength [$scan_enable getITerms]] pins"
write_db $::env(STAGE_OUT)/place.odb
write_def $::env(STAGE_OUT)/place.def
