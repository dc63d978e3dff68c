read_db $::env(ECO_IN)
write_verilog $::env(ECO_NETLIST)
