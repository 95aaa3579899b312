# netlist of a placed database for the equivalence check, and a copy of it
# without the scan outputs, which the RTL ties low
read_db $::env(EQ_DATABASE)

set physical {TAPCELL* FILLER* DECAP*}
write_verilog -remove_cells $physical $::env(EQ_NETLIST)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical $::env(EQ_NETLIST_UNSCANNED)
