# Power pins stay out because the kit's cell models have none.
read_db $::env(PLACED_DB)
write_verilog $::env(NETLIST)
