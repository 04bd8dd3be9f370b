# Power pins stay out because the kit's cell models have none.
read_db $::env(PLACED_DB)

# A damage script changes the design in memory only, for the bad cases.
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    source $::env(DAMAGE)
}

write_verilog $::env(NETLIST)
