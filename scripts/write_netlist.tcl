# Netlist of a layout database, for the simulator and flat timing

read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)
