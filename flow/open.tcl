# LIBRARIES
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
# The SRAMs have a typical view only, which serves both corners under the constraints' wider derate.
foreach lib $::env(SRAM_LIBS) {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}

# DESIGN
if {[file extension $::env(STAGE_IN)] eq ".v"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(STAGE_IN)
  link_design $::env(TOP)
} else {
  read_db $::env(STAGE_IN)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS AND WIRES
read_sdc $::env(SDC)
source $::env(PLATFORM)/setRC.tcl
set_thread_count $::env(THREADS)
