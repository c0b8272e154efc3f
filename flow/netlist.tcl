read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# SCAN OUTPUTS
# The RTL ties the scan outputs low and the stitch drives them, so the comparison leaves them out. Their nets are held
# with their pin buffers, and only this copy of the netlist drops the hold.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 0
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST)
