read_db $::env(SCAN_LAYOUT)

# taps and fill carry no logic and have no simulation model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
