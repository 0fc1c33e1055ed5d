# Netlist of a saved stage

read_db $::env(ODB_FILE)
write_verilog $::env(NETLIST_FILE)
