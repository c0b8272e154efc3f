source flow/report.tcl
foreach path [list $::env(STAGE_IN) $::env(SLOW_SPEF) $::env(FAST_SPEF)] {
  if {![file isfile $path]} {
    error "closure report: no file $path"
  }
}

# LIBRARIES
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(SRAM_LIBS) {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}

# LAYOUT AND PARASITICS
# The parasitics come from the same extraction as sign-off's, and are read before the constraints, because the port budgets count from the mean clock arrival with wires.
read_db $::env(STAGE_IN)
set_thread_count $::env(THREADS)
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)

report_stage $::env(REPORT)
report_macro_clocks $::env(REPORT)_clocks
