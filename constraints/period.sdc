# CORE PERIOD
# One layout serves two speed grades: 90 MHz (11.111 ns) and 80 MHz (12.5 ns). Each sign-off configuration passes its
# grade's core clock period in ns as CORE_PERIOD_NS (a Tcl or an environment variable); where none is given the
# constraints are the 80 MHz grade's. The flow builds at 11.111 ns (the Makefile's CORE_PERIOD_NS).
if {[info exists ::CORE_PERIOD_NS]} {
  set core_period $::CORE_PERIOD_NS
} elseif {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
} else {
  set core_period 12.5
}
