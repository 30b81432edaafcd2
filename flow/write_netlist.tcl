# Netlist of a database, for the own checks
read_db $::env(ODB)
write_verilog $::env(NETLIST)
