source flow/open.tcl
source flow/report.tcl
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}

# SCAN INPUT BUFFERS
# The scan inputs join their chains after the other ports were buffered, so each gets its buffer here, at its pin.
set core [$block getCoreArea]
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 5 * $dbu) / double($dbu)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 5 * $dbu) / double($dbu)}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [$bterm getNet] -location [list $x $y] -buffer_name scan_input
}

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
set scan_enable [[$block findBTerm scan_en] getNet]
puts "scan_en: port net drives [llength [$scan_enable getITerms]] pins"
write_db $::env(STAGE_OUT)/place.odb
write_def $::env(STAGE_OUT)/place.def
