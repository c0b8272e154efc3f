source flow/open.tcl
source flow/report.tcl
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# CLOCK TREES
# clk and ring_clk share no sink, so each gets its own tree. The skew bound is half the 200 ps allowed between SRAM clock pins and registers, since routing widens it.
estimate_parasitics -placement
clock_tree_synthesis -max_skew 0.1 -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set_propagated_clock [all_clocks]

# Port budgets count from the clock's mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_stage tree
report_macro_clocks cts_clocks

# TIMING REPAIR
# Both corners are loaded, so one repair covers setup at the slow corner and hold at the fast one.
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_macro_clocks cts_clocks
write_db $::env(STAGE_OUT)/cts.odb
write_def $::env(STAGE_OUT)/cts.def
