# Physical cells have no function, so they stay out.
read_db $::env(DATABASE)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
