read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# SCAN OUTPUTS
# The RTL ties the scan outputs low and the stitch drives them, so the comparison leaves them out.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST)
