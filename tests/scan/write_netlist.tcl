read_db $::env(LAYOUT_DB)

# taps and fill carry no logic and have no simulation model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(LAYOUT_NETLIST)
