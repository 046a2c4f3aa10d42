# Verilog netlist of a placed database, for the equivalence check
read_db $::env(PLACED_DB)
write_verilog $::env(NETLIST_OUT)
