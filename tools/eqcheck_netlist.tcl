# Netlist of a placed database for the equivalence check: no taps or fillers, and no scan outputs, which the
# reference lacks too. Their nets stay as wires.
read_db $::env(DATABASE)
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
