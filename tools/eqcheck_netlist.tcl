# Placed netlist for eqcheck, without the scan outputs
# The reference leaves scan_out out (gatesyn ref --remove-port), so the copy
# that is proved loses those ports too. The database itself is not written.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(EQ_NETLIST)
