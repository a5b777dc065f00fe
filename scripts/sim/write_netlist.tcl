# Flat netlist of a database, without power pins
read_db $::env(SCAN_SIM_ODB)
write_verilog $::env(SCAN_SIM_NETLIST)
